# ----------------------------------------------------------------------------
# slice.mk : vbw_slice flow from synthesis to clock tree and views
# ----------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
FLOW_SCRIPTS  := flow/scripts
SLICE_LEVEL   := flow/vbw_slice
SLICE_DIR     := $(BUILD)/vbw_slice
SLICE_RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vbw_slice.json"))["files"]))')
SLICE_SDC     := $(wildcard constraints/vbw_slice_*.sdc)
SLICE_PLACED  := $(SLICE_DIR)/3_place.odb
KIT_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM

SLICE_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
            LEVEL_DIR=$(SLICE_LEVEL) STAGE_DIR=$(SLICE_DIR) \
            KIT_DIR=$(SLICE_DIR)/kit THREADS=$(THREADS)
OPENROAD  = openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: slice-force slice-synth slice-floorplan slice-place slice-lef-early slice-views \
        slice-check slice-check-fault slice-early slice-image slice-clean

slice-synth:     $(SLICE_DIR)/1_synth.odb
slice-floorplan: $(SLICE_DIR)/2_floorplan.odb
slice-place:     $(SLICE_DIR)/3_place.odb
slice-lef-early: $(SLICE_DIR)/vbw_slice_floorplan.lef
slice-views:     $(SLICE_DIR)/vbw_slice.lef $(SLICE_DIR)/vbw_slice_ss.lib $(SLICE_DIR)/vbw_slice_tt.lib \
                 $(SLICE_DIR)/vbw_slice_ff.lib

# ----------------------------------------------------------------------------
# Input checksums
# ----------------------------------------------------------------------------

# A stage reruns when the content of its committed inputs changes, since file
# dates from a fresh checkout say nothing against a reused build folder.
SLICE_COMMON := $(FLOW_SCRIPTS)/kit.tcl $(FLOW_SCRIPTS)/common.tcl $(SLICE_LEVEL)/settings.tcl

SLICE_INPUTS_synth     := $(SLICE_RTL) designs/vbw_slice.json $(FLOW_SCRIPTS)/synth.tcl $(SLICE_COMMON)
SLICE_INPUTS_netlist   := $(FLOW_SCRIPTS)/netlist.tcl $(FLOW_SCRIPTS)/scan_swap.tcl $(SLICE_COMMON)
SLICE_INPUTS_floorplan := $(FLOW_SCRIPTS)/floorplan.tcl $(SLICE_LEVEL)/outline.tcl $(SLICE_LEVEL)/macros.tcl \
                          $(SLICE_LEVEL)/pdn.tcl $(SLICE_LEVEL)/pins.tcl $(SLICE_SDC) $(SLICE_COMMON)
SLICE_INPUTS_global    := $(FLOW_SCRIPTS)/global_place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl \
                          $(SLICE_SDC) $(SLICE_COMMON)
SLICE_INPUTS_detail    := $(FLOW_SCRIPTS)/detail_place.tcl $(SLICE_SDC) $(SLICE_COMMON)
SLICE_INPUTS_views     := $(FLOW_SCRIPTS)/abstract.tcl $(SLICE_SDC) $(SLICE_COMMON)

$(SLICE_DIR)/sums/%.sum: slice-force
	@mkdir -p $(@D)
	@set -o pipefail; tmp=$@.new.$$$$; sha256sum $(SLICE_INPUTS_$*) > $$tmp || { rm -f $$tmp; exit 1; }; \
	  if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi

slice-force:

# ----------------------------------------------------------------------------
# Run-time copy of the kit's Liberty
# ----------------------------------------------------------------------------

$(SLICE_DIR)/kit/.done:
	@mkdir -p $(@D)
	for file in $(KIT_LIB_DIR)/asap7sc7p5t_*_nldm_*.lib.gz; do \
	  gunzip -c $$file > $(@D)/$$(basename $$file .gz); done
	for file in $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_*_nldm_*.lib; do \
	  ln -sf $$file $(@D)/; done
	touch $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/sums/synth.sum $(SLICE_DIR)/kit/.done
	@mkdir -p $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	$(SLICE_ENV) RTL_FILES="$(SLICE_RTL)" yosys -q -l $(SLICE_DIR)/logs/1_synth.log \
	  -c $(FLOW_SCRIPTS)/synth.tcl

$(SLICE_DIR)/1_synth.odb: $(SLICE_DIR)/1_synth.v $(SLICE_DIR)/sums/netlist.sum
	$(SLICE_ENV) $(OPENROAD) -log $(SLICE_DIR)/logs/1_netlist.log $(FLOW_SCRIPTS)/netlist.tcl

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/1_synth.odb $(SLICE_DIR)/sums/floorplan.sum
	$(SLICE_ENV) $(OPENROAD) -log $(SLICE_DIR)/logs/2_floorplan.log $(FLOW_SCRIPTS)/floorplan.tcl

$(SLICE_DIR)/3_1_global_place.odb: $(SLICE_DIR)/2_floorplan.odb $(SLICE_DIR)/sums/global.sum
	$(SLICE_ENV) $(OPENROAD) -log $(SLICE_DIR)/logs/3_1_global_place.log $(FLOW_SCRIPTS)/global_place.tcl

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/3_1_global_place.odb $(SLICE_DIR)/sums/detail.sum
	$(SLICE_ENV) $(OPENROAD) -log $(SLICE_DIR)/logs/3_2_detail_place.log $(FLOW_SCRIPTS)/detail_place.tcl

# ----------------------------------------------------------------------------
# Views for the top level
# ----------------------------------------------------------------------------

$(SLICE_DIR)/vbw_slice_floorplan.lef: $(SLICE_DIR)/2_floorplan.odb $(SLICE_DIR)/sums/views.sum
	$(SLICE_ENV) VIEW_DB=2_floorplan VIEW=lef VIEW_FILE=$@ \
	  $(OPENROAD) -log $(SLICE_DIR)/logs/view_floorplan_lef.log $(FLOW_SCRIPTS)/abstract.tcl

$(SLICE_DIR)/vbw_slice.lef: $(SLICE_DIR)/3_place.odb $(SLICE_DIR)/sums/views.sum
	$(SLICE_ENV) VIEW_DB=3_place VIEW=lef VIEW_FILE=$@ \
	  $(OPENROAD) -log $(SLICE_DIR)/logs/view_lef.log $(FLOW_SCRIPTS)/abstract.tcl

# One session a corner, so that each view gets its own clock-to-output
$(SLICE_DIR)/vbw_slice_%.lib: $(SLICE_DIR)/3_place.odb $(SLICE_DIR)/sums/views.sum
	$(SLICE_ENV) VIEW_DB=3_place VIEW=$* VIEW_FILE=$@ \
	  $(OPENROAD) -log $(SLICE_DIR)/logs/view_$*.log $(FLOW_SCRIPTS)/abstract.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

slice-check: $(SLICE_DIR)/3_place.odb
	$(SLICE_ENV) CHECK_DB=$(SLICE_DIR)/3_place.odb \
	  $(OPENROAD) -log $(SLICE_DIR)/logs/check_floorplan.log flow/checks/floorplan_check.tcl

# The check must fail on a placed copy with one macro flipped
slice-check-fault: $(SLICE_DIR)/3_place.odb
	@mkdir -p $(BUILD)/slice_flow
	$(SLICE_ENV) DAMAGED_DB=$(BUILD)/slice_flow/damaged.odb \
	  $(OPENROAD) -log $(BUILD)/slice_flow/damage.log flow/checks/damage_macro.tcl
	if $(SLICE_ENV) CHECK_DB=$(BUILD)/slice_flow/damaged.odb \
	  $(OPENROAD) -log $(BUILD)/slice_flow/check_damaged.log flow/checks/floorplan_check.tcl; then \
	  echo "floorplan check passed a flipped macro"; exit 1; fi
	grep -q "^FAIL orientation of record B" $(BUILD)/slice_flow/check_damaged.log

slice-early: $(SLICE_PLACED)
	signoff run signoff/vbw_slice.toml --early $(SLICE_PLACED) -j $(THREADS) --out $(BUILD)/signoff_early_slice

# Layout picture of the placed slice
$(SLICE_DIR)/reports/3_place.png: $(SLICE_DIR)/3_place.odb $(FLOW_SCRIPTS)/image.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DIR=$(SLICE_DIR) IMAGE_DB=3_place IMAGE_WIDTH=900 IMAGE_FILE=$@ \
	  $(OPENROAD) -log $(SLICE_DIR)/logs/image.log $(FLOW_SCRIPTS)/image.tcl

slice-image: $(SLICE_DIR)/reports/3_place.png

slice-clean:
	rm -rf $(SLICE_DIR)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

.PHONY: slice-cts

SLICE_INPUTS_cts := $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/corners.tcl $(SLICE_SDC) $(SLICE_COMMON)

slice-cts: $(SLICE_DIR)/4_cts.odb

$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/3_place.odb $(SLICE_DIR)/sums/cts.sum
	$(SLICE_ENV) $(OPENROAD) -log $(SLICE_DIR)/logs/4_cts.log $(FLOW_SCRIPTS)/cts.tcl
