# ----------------------------------------------------------------------------
# top.mk : top-level flow, synthesis to placement
# ----------------------------------------------------------------------------

TOP_DIR        := $(BUILD)/vbw_top
TOP_SCRIPTS    := flow/vbw_top
TOP_SHARED     := flow/scripts
TOP_PLATFORM   := $(FLOW_HOME)/platforms/asap7
TOP_LIB_DIR    := $(TOP_PLATFORM)/lib/NLDM

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

TOP_RTL        ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC        ?= constraints/vbw_top_func.sdc

# Committed views of the routed slice (make slice-commit-views), so that the
# top need not wait for the slice's route. The slice's sign-off holds them
# equal to the views that its own run builds.
TOP_SLICE_LEF    ?= views/vbw_slice/vbw_slice.lef
TOP_SLICE_LIB_SS ?= views/vbw_slice/vbw_slice_ss.lib

# Cell libraries: the first threshold voltage gives the flops
TOP_VT         ?= L R SL
TOP_PRIMARY_VT := $(firstword $(TOP_VT))
TOP_TECH_LEF   := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef
TOP_CELL_LEFS  := $(foreach vt,$(TOP_VT),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
top_vt_name     = $(if $(filter SL,$(1)),SLVT,$(1)VT)
top_corner_libs = $(foreach vt,$(TOP_VT),\
                    $(TOP_DIR)/kit/asap7sc7p5t_AO_$(call top_vt_name,$(vt))_$(1)_nldm_211120.lib \
                    $(TOP_DIR)/kit/asap7sc7p5t_INVBUF_$(call top_vt_name,$(vt))_$(1)_nldm_220122.lib \
                    $(TOP_DIR)/kit/asap7sc7p5t_OA_$(call top_vt_name,$(vt))_$(1)_nldm_211120.lib \
                    $(TOP_DIR)/kit/asap7sc7p5t_SIMPLE_$(call top_vt_name,$(vt))_$(1)_nldm_211120.lib \
                    $(TOP_DIR)/kit/asap7sc7p5t_SEQ_$(call top_vt_name,$(vt))_$(1)_nldm_220123.lib)
TOP_CELL_LIBS_SS = $(call top_corner_libs,SS)
TOP_VIEW_LEF     = $(TOP_DIR)/slice/vbw_slice.lef
TOP_VIEW_LIB_SS  = $(TOP_DIR)/slice/vbw_slice_ss.lib
TOP_LIBS_SS      = $(TOP_CELL_LIBS_SS) $(TOP_VIEW_LIB_SS)

# The slice is a black box here, but slang still resolves its memories
TOP_SLICE_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32

# Every xp cell stays barred, and DFFHQx4 too, because it has no scan twin.
TOP_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

export TOP_DIR TOP_SCRIPTS TOP_SHARED TOP_PLATFORM TOP_PRIMARY_VT TOP_SDC TOP_RTL TOP_TECH_LEF TOP_CELL_LEFS
export TOP_VIEW_LEF TOP_LIBS_SS TOP_DONT_USE

TOP_OPENROAD   := openroad -no_init -no_splash -threads $(THREADS) -exit
TOP_LOG         = 2>&1 | tee $(TOP_DIR)/logs/$(1).log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Content stamps: a stage reruns only when its inputs' content changes
# ----------------------------------------------------------------------------

.PHONY: top-force
top-force:

define top_stamp
	@mkdir -p $(@D)
	@set -o pipefail; tmp=$@.new.$$$$; md5sum $(filter-out top-force,$^) > $$tmp || { rm -f $$tmp; exit 1; }; \
	  if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi
endef

$(TOP_DIR)/stamps/rtl.md5: $(TOP_RTL) top-force
	$(top_stamp)
$(TOP_DIR)/stamps/synth.md5: $(TOP_SCRIPTS)/synth.tcl top-force
	$(top_stamp)
$(TOP_DIR)/stamps/sdc.md5: $(TOP_SDC) top-force
	$(top_stamp)
# The slice views are read, never built, from here. A copy is taken when
# their content changes, so that every stage of a run reads the same views.
# Only the checksums are compared: the same views from another folder rerun
# nothing.
$(TOP_DIR)/stamps/slice.md5: top-force $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SS)
	@mkdir -p $(@D) $(TOP_DIR)/slice
	@set -o pipefail; tmp=$@.new.$$$$; md5sum $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SS) | cut -d ' ' -f 1 > $$tmp || { rm -f $$tmp; exit 1; }; \
	  if cmp -s $$tmp <(cut -d ' ' -f 1 $@ 2>/dev/null) && test -f $(TOP_VIEW_LEF) -a -f $(TOP_VIEW_LIB_SS); then rm $$tmp; else \
	  cp $(TOP_SLICE_LEF) $(TOP_VIEW_LEF); cp $(TOP_SLICE_LIB_SS) $(TOP_VIEW_LIB_SS); mv $$tmp $@; fi
$(TOP_DIR)/stamps/common.md5: $(TOP_SCRIPTS)/settings.tcl $(TOP_SCRIPTS)/load.tcl \
                              $(TOP_SCRIPTS)/checks.tcl top-force
	$(top_stamp)
$(TOP_DIR)/stamps/floorplan.md5: $(TOP_SCRIPTS)/floorplan.tcl $(TOP_SHARED)/scan_swap.tcl \
                                 $(TOP_SCRIPTS)/slices.tcl $(TOP_SCRIPTS)/pins.tcl top-force
	$(top_stamp)
$(TOP_DIR)/stamps/pdn.md5: $(TOP_SCRIPTS)/pdn.tcl top-force
	$(top_stamp)
$(TOP_DIR)/stamps/place.md5: $(TOP_SCRIPTS)/place.tcl $(TOP_SCRIPTS)/report.tcl \
                             $(TOP_SHARED)/scan_stitch.tcl $(TOP_SCRIPTS)/scan_ports.tcl \
                             $(TOP_SCRIPTS)/lockups.tcl top-force
	$(top_stamp)

TOP_STAGE_DEPS := $(TOP_DIR)/stamps/common.md5 $(TOP_DIR)/stamps/sdc.md5 $(TOP_DIR)/stamps/slice.md5

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Run-time copy of the kit's Liberty, unzipped for ABC
$(TOP_DIR)/kit/.done:
	@mkdir -p $(@D)
	for file in $(TOP_LIB_DIR)/asap7sc7p5t_*_nldm_2*.lib*; do \
	  zcat -f $$file > $(@D)/$$(basename $$file .gz); done
	touch $@

.PHONY: top-synth
top-synth: $(TOP_DIR)/1_synth.v

# The netlist is replaced only when it changes, so later stages keep their
# databases after a synthesis that gives the same result.
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.done ;
$(TOP_DIR)/1_synth.done: $(TOP_DIR)/stamps/rtl.md5 $(TOP_DIR)/stamps/synth.md5 $(TOP_DIR)/kit/.done
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	TOP_SYNTH_LIBS="$(TOP_CELL_LIBS_SS)" \
	TOP_MACRO_LIBS="$(foreach macro,$(TOP_SLICE_MACROS),$(TOP_LIB_DIR)/$(macro).lib)" \
	TOP_DFF_LIB=$(TOP_DIR)/kit/asap7sc7p5t_SEQ_$(call top_vt_name,$(TOP_PRIMARY_VT))_SS_nldm_220123.lib \
	TOP_ABC_DRIVER=BUFx2_ASAP7_75t_$(TOP_PRIMARY_VT) TOP_ABC_LOAD=3.898 TOP_CLOCK_PS=943 \
	TOP_TIEHI="TIEHIx1_ASAP7_75t_$(TOP_PRIMARY_VT) H" TOP_TIELO="TIELOx1_ASAP7_75t_$(TOP_PRIMARY_VT) L" \
	TOP_MIN_BUF="BUFx2_ASAP7_75t_$(TOP_PRIMARY_VT) A Y" \
	yosys -q -l $(TOP_DIR)/logs/1_synth.log -c $(TOP_SCRIPTS)/synth.tcl >/dev/null
	if cmp -s $(TOP_DIR)/1_synth.v.new $(TOP_DIR)/1_synth.v; then rm $(TOP_DIR)/1_synth.v.new; \
	else mv $(TOP_DIR)/1_synth.v.new $(TOP_DIR)/1_synth.v; fi
	touch $@

# ----------------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------------

.PHONY: top-floorplan top-pdn top-place top-paths
top-floorplan: $(TOP_DIR)/2_1_floorplan.odb
top-pdn: $(TOP_DIR)/2_2_pdn.odb
top-place: $(TOP_DIR)/reports/3_3_detail.txt

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/1_synth.v $(TOP_DIR)/stamps/floorplan.md5 $(TOP_STAGE_DEPS)
	$(TOP_OPENROAD) $(TOP_SCRIPTS)/floorplan.tcl $(call TOP_LOG,2_1_floorplan)

$(TOP_DIR)/2_2_pdn.odb: $(TOP_DIR)/2_1_floorplan.odb $(TOP_DIR)/stamps/pdn.md5 $(TOP_STAGE_DEPS)
	$(TOP_OPENROAD) $(TOP_SCRIPTS)/pdn.tcl $(call TOP_LOG,2_2_pdn)

$(TOP_DIR)/3_1_global.odb: $(TOP_DIR)/2_2_pdn.odb $(TOP_DIR)/stamps/place.md5 $(TOP_STAGE_DEPS)
	TOP_STAGE=global $(TOP_OPENROAD) $(TOP_SCRIPTS)/place.tcl $(call TOP_LOG,3_1_global)

$(TOP_DIR)/3_2_repair.odb: $(TOP_DIR)/3_1_global.odb $(TOP_DIR)/stamps/place.md5 $(TOP_STAGE_DEPS)
	TOP_STAGE=repair $(TOP_OPENROAD) $(TOP_SCRIPTS)/place.tcl $(call TOP_LOG,3_2_repair)

$(TOP_DIR)/3_3_detail.odb: $(TOP_DIR)/3_2_repair.odb $(TOP_DIR)/stamps/place.md5 $(TOP_STAGE_DEPS)
	TOP_STAGE=detail $(TOP_OPENROAD) $(TOP_SCRIPTS)/place.tcl $(call TOP_LOG,3_3_detail)

# Placed timing and the worst paths with their depth, from a fresh session
top-paths: $(TOP_DIR)/reports/3_3_detail.txt

$(TOP_DIR)/reports/3_3_detail.txt: $(TOP_DIR)/3_3_detail.odb $(TOP_SCRIPTS)/paths.tcl $(TOP_SCRIPTS)/report.tcl
	$(TOP_OPENROAD) $(TOP_SCRIPTS)/paths.tcl $(call TOP_LOG,3_3_paths)

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

TOP_EARLY_INPUT ?= $(TOP_DIR)/1_synth.v

.PHONY: top-early-input top-early top-clean
top-early-input: $(TOP_EARLY_INPUT)

top-early: $(TOP_DIR)/3_3_detail.odb
	signoff run signoff/vbw_top.toml --early $< --out $(BUILD)/signoff_early_top

top-clean:
	rm -rf $(TOP_DIR)

# ----------------------------------------------------------------------------
# Flow checks, each seen to fail on one damaged copy
# ----------------------------------------------------------------------------

TOP_FAULTS := $(BUILD)/top_flow/faults

.PHONY: top-check-fails
top-check-fails: $(TOP_DIR)/2_2_pdn.odb
	@mkdir -p $(TOP_FAULTS)
	grep -v 'set_output_delay.*l2w_out' $(TOP_SDC) > $(TOP_FAULTS)/unconstrained.sdc
	cat $(TOP_SDC) > $(TOP_FAULTS)/unmatched.sdc
	echo 'set_false_path -hold -to [get_pins no_such_register/D]' >> $(TOP_FAULTS)/unmatched.sdc
	for fault in constraint:unconstrained.sdc:"check_constraints: the SDC leaves" \
	             sdc:unmatched.sdc:"matches nothing" \
	             slice:$(notdir $(TOP_SDC)):"check_slices: .* faults" \
	             supply:$(notdir $(TOP_SDC)):"check_supplies: .* supply pins unconnected"; do \
	  IFS=: read damage sdc message <<< "$$fault"; \
	  test -f $(TOP_FAULTS)/$$sdc || cp $(TOP_SDC) $(TOP_FAULTS)/$$sdc; \
	  if TOP_DAMAGE=$$damage TOP_SDC=$(TOP_FAULTS)/$$sdc $(TOP_OPENROAD) $(TOP_SCRIPTS)/damage.tcl \
	       > $(TOP_FAULTS)/$$damage.log 2>&1; then \
	    echo "top-check-fails: the $$damage check passed a damaged copy"; exit 1; fi; \
	  grep -q "$$message" $(TOP_FAULTS)/$$damage.log || \
	    { echo "top-check-fails: the $$damage run failed for another reason"; exit 1; }; \
	  echo "top-check-fails: $$damage caught"; \
	done

# ----------------------------------------------------------------------------
# Layout picture of the placed top
# ----------------------------------------------------------------------------

.PHONY: top-image
top-image: $(TOP_DIR)/3_3_detail.png

$(TOP_DIR)/%.png: $(TOP_DIR)/%.odb $(TOP_SCRIPTS)/image.tcl $(TOP_SCRIPTS)/image.py
	TOP_IMAGE_DB=$< TOP_IMAGE_BOXES=$(TOP_DIR)/$*.boxes \
	  $(TOP_OPENROAD) $(TOP_SCRIPTS)/image.tcl > $(TOP_DIR)/logs/image_$*.log 2>&1
	TOP_IMAGE_BOXES=$(TOP_DIR)/$*.boxes TOP_IMAGE=$@ klayout -zz -r $(TOP_SCRIPTS)/image.py
