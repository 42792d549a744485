# ----------------------------------------------------------------------------
# eco.mk : kit-update ECO on the frozen slice and top
# ----------------------------------------------------------------------------

ECO_KIT        := $(BUILD)/eco_kit
ECO_SLICE_DIR  := $(BUILD)/vbw_slice_eco
ECO_SLICE_START ?= $(SLICE_DIR)/6_final.odb

ECO_SLICE_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
                LEVEL_DIR=$(SLICE_LEVEL) STAGE_DIR=$(ECO_SLICE_DIR) \
                KIT_DIR=$(SLICE_DIR)/kit THREADS=$(THREADS) ECO_KIT=$(ECO_KIT)

.PHONY: eco-force eco-kit eco-slice eco-slice-views eco-slice-banned eco-banned-fault signoff-slice-eco

eco-kit:         $(ECO_KIT)/banned.txt $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules
eco-slice:       $(ECO_SLICE_DIR)/7_eco_final.odb $(ECO_SLICE_DIR)/7_eco_final.gds
eco-slice-views: $(ECO_SLICE_DIR)/final/vbw_slice.lef $(ECO_SLICE_DIR)/final/vbw_slice_ss.lib \
                 $(ECO_SLICE_DIR)/final/vbw_slice_tt.lib $(ECO_SLICE_DIR)/final/vbw_slice_ff.lib

# ----------------------------------------------------------------------------
# Input checksums
# ----------------------------------------------------------------------------

ECO_INPUTS_kit    := eco/banned_cells.py eco/scale_rc.py
ECO_INPUTS_repair := eco/eco_repair.tcl eco/banned.tcl eco/vt.tcl flow/checks/extract.tcl $(FLOW_SCRIPTS)/corners.tcl $(SLICE_SDC) $(SLICE_COMMON)
ECO_INPUTS_route  := eco/eco_route.tcl $(SLICE_COMMON)
ECO_INPUTS_vt     := eco/eco_vt.tcl eco/banned.tcl eco/vt.tcl flow/checks/extract.tcl $(FLOW_SCRIPTS)/corners.tcl \
                     $(SLICE_SDC) $(SLICE_COMMON)
ECO_INPUTS_final  := eco/eco_finish.tcl eco/banned.tcl $(FLOW_SCRIPTS)/corners.tcl $(SLICE_SDC) $(SLICE_COMMON)
ECO_INPUTS_gds    := $(FLOW_SCRIPTS)/stream.py $(SLICE_LEVEL)/settings.tcl
ECO_INPUTS_views  := $(FLOW_SCRIPTS)/abstract.tcl $(SLICE_SDC) $(SLICE_COMMON)
ECO_INPUTS_clock  := eco/slice_clock.tcl eco/clock_arrivals.tcl $(FLOW_SCRIPTS)/corners.tcl $(SLICE_SDC) $(SLICE_COMMON)

$(ECO_KIT)/sums/%.sum: eco-force
	@mkdir -p $(@D)
	@set -o pipefail; tmp=$@.new.$$$$; sha256sum $(ECO_INPUTS_$*) > $$tmp || { rm -f $$tmp; exit 1; }; \
	  if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi

$(ECO_SLICE_DIR)/sums/%.sum: eco-force
	@mkdir -p $(@D)
	@set -o pipefail; tmp=$@.new.$$$$; sha256sum $(ECO_INPUTS_$*) > $$tmp || { rm -f $$tmp; exit 1; }; \
	  if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi

eco-force:

# ----------------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------------

# The banned masters and the scaled RC are derived from the installed
# platform at every build, and never kept in the repository
$(ECO_KIT)/banned.txt: $(ECO_KIT)/sums/kit.sum
	$(PYTHON_EXE) eco/banned_cells.py --platform $(KIT_PLATFORM) --out $@

$(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules &: $(ECO_KIT)/sums/kit.sum
	$(PYTHON_EXE) eco/scale_rc.py --platform $(KIT_PLATFORM) --out-dir $(ECO_KIT)

# ----------------------------------------------------------------------------
# Slice stages
# ----------------------------------------------------------------------------

$(ECO_SLICE_DIR)/7_0_frozen.odb: $(ECO_SLICE_START)
	@mkdir -p $(@D)/logs $(@D)/reports
	ln -sf $(abspath $<) $@

$(ECO_SLICE_DIR)/7_1_eco_repair.odb: $(ECO_SLICE_DIR)/7_0_frozen.odb $(SLICE_DIR)/kit/.done \
    $(ECO_KIT)/banned.txt $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules $(ECO_SLICE_DIR)/sums/repair.sum
	EXTRACT_DB=$(ECO_SLICE_DIR)/7_0_frozen.odb EXTRACT_RULES=$(ECO_KIT)/rcx_patterns.rules \
	  EXTRACT_SPEF=$(ECO_SLICE_DIR)/7_1_frozen.spef \
	  $(OPENROAD) -log $(ECO_SLICE_DIR)/logs/7_1_extract.log flow/checks/extract.tcl
	$(ECO_SLICE_ENV) $(OPENROAD) -log $(ECO_SLICE_DIR)/logs/7_1_eco_repair.log eco/eco_repair.tcl

# A route that loses a pin's access among the frozen wires (DRT-1231) runs
# again in a new session with every signal wire removed (eco_route.tcl)
eco_route = $(1) $(OPENROAD) -log $(2)/logs/$(3).log eco/eco_route.tcl || \
  { grep -q 'ERROR DRT-1231' $(2)/logs/$(3).log && \
    $(1) ECO_ROUTE_AFRESH=1 $(OPENROAD) -log $(2)/logs/$(3)_afresh.log eco/eco_route.tcl; }

$(ECO_SLICE_DIR)/7_2_eco_route.odb: $(ECO_SLICE_DIR)/7_1_eco_repair.odb $(ECO_SLICE_DIR)/sums/route.sum
	$(call eco_route,$(ECO_SLICE_ENV),$(ECO_SLICE_DIR),7_2_eco_route)

# Round 2 repairs on the extracted wires of round 1's route, and routes again
# only the nets that it changed
$(ECO_SLICE_DIR)/7_3_eco_repair.odb: $(ECO_SLICE_DIR)/7_2_eco_route.odb $(ECO_SLICE_DIR)/sums/repair.sum
	EXTRACT_DB=$(ECO_SLICE_DIR)/7_2_eco_route.odb EXTRACT_RULES=$(ECO_KIT)/rcx_patterns.rules \
	  EXTRACT_SPEF=$(ECO_SLICE_DIR)/7_3_routed.spef \
	  $(OPENROAD) -log $(ECO_SLICE_DIR)/logs/7_3_extract.log flow/checks/extract.tcl
	$(ECO_SLICE_ENV) ECO_ROUND=2 $(OPENROAD) -log $(ECO_SLICE_DIR)/logs/7_3_eco_repair.log eco/eco_repair.tcl

$(ECO_SLICE_DIR)/7_4_eco_route.odb: $(ECO_SLICE_DIR)/7_3_eco_repair.odb $(ECO_SLICE_DIR)/sums/route.sum
	$(call eco_route,$(ECO_SLICE_ENV) ECO_ROUND=2,$(ECO_SLICE_DIR),7_4_eco_route)

# Threshold-voltage swaps on round 2's routed and extracted wires, which keep
# every wire, for the slew and setup that its own reroute left
$(ECO_SLICE_DIR)/7_5_eco_vt.odb: $(ECO_SLICE_DIR)/7_4_eco_route.odb $(ECO_SLICE_DIR)/sums/vt.sum
	EXTRACT_DB=$(ECO_SLICE_DIR)/7_4_eco_route.odb EXTRACT_RULES=$(ECO_KIT)/rcx_patterns.rules \
	  EXTRACT_SPEF=$(ECO_SLICE_DIR)/7_5_routed.spef \
	  $(OPENROAD) -log $(ECO_SLICE_DIR)/logs/7_5_extract.log flow/checks/extract.tcl
	$(ECO_SLICE_ENV) $(OPENROAD) -log $(ECO_SLICE_DIR)/logs/7_5_eco_vt.log eco/eco_vt.tcl

$(ECO_SLICE_DIR)/7_eco_final.odb $(ECO_SLICE_DIR)/7_eco_final.def $(ECO_SLICE_DIR)/7_eco_final.v \
    $(ECO_SLICE_DIR)/7_eco_final.spef &: $(ECO_SLICE_DIR)/7_5_eco_vt.odb $(ECO_SLICE_DIR)/sums/final.sum
	$(ECO_SLICE_ENV) $(OPENROAD) -log $(ECO_SLICE_DIR)/logs/7_6_eco_final.log eco/eco_finish.tcl

$(ECO_SLICE_DIR)/7_eco_final.gds: $(ECO_SLICE_DIR)/7_eco_final.def $(ECO_SLICE_DIR)/sums/gds.sum
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/stream.py --def $< --top vbw_slice --tech $(KLAYOUT_TECH) \
	  --lef $(SLICE_LEFS) --gds $(SLICE_CELL_GDS) $(SLICE_MACRO_GDS) \
	  --allow-empty '$(SLICE_EMPTY)' --out $@ > $(ECO_SLICE_DIR)/logs/7_eco_final_gds.log

# ----------------------------------------------------------------------------
# Views of the ECO slice for the top's ECO
# ----------------------------------------------------------------------------

$(ECO_SLICE_DIR)/final/vbw_slice.lef: $(ECO_SLICE_DIR)/7_eco_final.odb $(ECO_SLICE_DIR)/sums/views.sum
	@mkdir -p $(@D)
	$(ECO_SLICE_ENV) VIEW_DB=7_eco_final VIEW=lef VIEW_FILE=$@ \
	  $(OPENROAD) -log $(ECO_SLICE_DIR)/logs/final_view_lef.log $(FLOW_SCRIPTS)/abstract.tcl

$(ECO_SLICE_DIR)/final/vbw_slice_%.lib: $(ECO_SLICE_DIR)/7_eco_final.odb $(ECO_SLICE_DIR)/7_eco_final.spef \
    $(ECO_SLICE_DIR)/sums/views.sum
	@mkdir -p $(@D)
	$(ECO_SLICE_ENV) VIEW_DB=7_eco_final VIEW=$* VIEW_SPEF=$(ECO_SLICE_DIR)/7_eco_final.spef VIEW_FILE=$@ \
	  $(OPENROAD) -log $(ECO_SLICE_DIR)/logs/final_view_$*.log $(FLOW_SCRIPTS)/abstract.tcl

# The slice's register count and mean clock arrival after its pin, from
# which the top's ECO stages build the flat reference of its port delays
ECO_SLICE_CLOCK := $(ECO_SLICE_DIR)/reports/clock_latency.txt

$(ECO_SLICE_CLOCK): $(ECO_SLICE_DIR)/7_eco_final.odb $(ECO_SLICE_DIR)/7_eco_final.spef $(ECO_SLICE_DIR)/sums/clock.sum
	$(ECO_SLICE_ENV) CLOCK_FILE=$@ $(OPENROAD) -log $(ECO_SLICE_DIR)/logs/clock_latency.log eco/slice_clock.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

eco-slice-banned: $(ECO_SLICE_DIR)/7_eco_final.odb $(ECO_KIT)/banned.txt
	BANNED_LIST=$(ECO_KIT)/banned.txt CHECK_DB=$< CHECK_REPORT=$(ECO_SLICE_DIR)/reports/banned.txt \
	  $(OPENROAD) -log $(ECO_SLICE_DIR)/logs/check_banned.log eco/check_banned.tcl

# The check must fail on the frozen slice, whose clock gates and a few flops
# are SLVT
eco-banned-fault: $(ECO_SLICE_DIR)/7_0_frozen.odb $(ECO_KIT)/banned.txt
	if BANNED_LIST=$(ECO_KIT)/banned.txt CHECK_DB=$< CHECK_REPORT=$(ECO_SLICE_DIR)/reports/banned_frozen.txt \
	  $(OPENROAD) eco/check_banned.tcl > $(ECO_SLICE_DIR)/logs/check_banned_frozen.log 2>&1; then \
	  echo "banned-cell check passed the frozen slice"; exit 1; fi
	grep -q "banned instances remain" $(ECO_SLICE_DIR)/logs/check_banned_frozen.log

signoff-slice-eco:
	signoff run signoff/vbw_slice_eco.toml $(or $(SIGNOFF_FLAGS_vbw_slice_eco),$(SIGNOFF_FLAGS)) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/vbw_slice_eco

# ----------------------------------------------------------------------------
# Top settings
# ----------------------------------------------------------------------------

# The top keeps its routing settings and is timed on the ECO slice's views.
# ECO_TOP_VIEWS may name other views of the slice for a trial of the repair.
ECO_TOP_DIR       := $(BUILD)/vbw_top_eco
ECO_TOP_START     ?= $(TOP_DIR)/6_final.odb
ECO_TOP_VIEWS     ?= $(ECO_SLICE_DIR)/final
ECO_TOP_SLICE_LEF ?= $(ECO_TOP_VIEWS)/vbw_slice.lef
ECO_TOP_SLICE_GDS ?= $(ECO_SLICE_DIR)/7_eco_final.gds
ECO_TOP_SLICE_V   ?= $(ECO_SLICE_DIR)/7_eco_final.v
ECO_TOP_VIEW_LIBS := $(ECO_TOP_VIEWS)/vbw_slice_ss.lib $(ECO_TOP_VIEWS)/vbw_slice_ff.lib

ECO_TOP_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(TOP_SHARED) LEVEL_DIR=$(TOP_SCRIPTS)/route \
              STAGE_DIR=$(ECO_TOP_DIR) KIT_DIR=$(TOP_DIR)/kit THREADS=$(THREADS) ECO_KIT=$(ECO_KIT) \
              TOP_VIEW_LIB_SS=$(ECO_TOP_VIEWS)/vbw_slice_ss.lib TOP_VIEW_LIB_FF=$(ECO_TOP_VIEWS)/vbw_slice_ff.lib \
              ECO_SLICE_CLOCK=$(ECO_SLICE_CLOCK)

.PHONY: eco-top eco-top-banned eco-top-banned-fault signoff-top-eco

eco-top: $(ECO_TOP_DIR)/7_eco_final.odb $(ECO_TOP_DIR)/7_eco_final.gds

ECO_TOP_COMMON        := eco/vbw_top.tcl eco/clock_arrivals.tcl $(TOP_SHARED)/corners.tcl $(TOP_SDC) $(TOP_ROUTE_COMMON)
ECO_TOP_INPUTS_repair := eco/eco_repair.tcl eco/banned.tcl eco/vt.tcl flow/checks/extract.tcl $(TOP_SCRIPTS)/route/repair.tcl $(ECO_TOP_COMMON)
ECO_TOP_INPUTS_route  := eco/eco_route.tcl $(TOP_ROUTE_COMMON)
ECO_TOP_INPUTS_vt     := eco/eco_vt.tcl eco/banned.tcl eco/vt.tcl flow/checks/extract.tcl $(ECO_TOP_COMMON)
ECO_TOP_INPUTS_final  := eco/eco_finish.tcl eco/banned.tcl $(ECO_TOP_COMMON)
ECO_TOP_INPUTS_gds    := $(TOP_SHARED)/stream.py

$(ECO_TOP_DIR)/sums/%.sum: eco-force
	@mkdir -p $(@D)
	@set -o pipefail; tmp=$@.new.$$$$; sha256sum $(ECO_TOP_INPUTS_$*) > $$tmp || { rm -f $$tmp; exit 1; }; \
	  if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi

# ----------------------------------------------------------------------------
# Top stages
# ----------------------------------------------------------------------------

$(ECO_TOP_DIR)/7_0_frozen.odb: $(ECO_TOP_START)
	@mkdir -p $(@D)/logs $(@D)/reports
	ln -sf $(abspath $<) $@

$(ECO_TOP_DIR)/7_1_eco_repair.odb: $(ECO_TOP_DIR)/7_0_frozen.odb $(TOP_DIR)/kit/.done $(ECO_TOP_VIEW_LIBS) $(ECO_SLICE_CLOCK) \
    $(ECO_KIT)/banned.txt $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules $(ECO_TOP_DIR)/sums/repair.sum
	EXTRACT_DB=$(ECO_TOP_DIR)/7_0_frozen.odb EXTRACT_RULES=$(ECO_KIT)/rcx_patterns.rules \
	  EXTRACT_SPEF=$(ECO_TOP_DIR)/7_1_frozen.spef \
	  $(OPENROAD) -log $(ECO_TOP_DIR)/logs/7_1_extract.log flow/checks/extract.tcl
	$(ECO_TOP_ENV) $(OPENROAD) -log $(ECO_TOP_DIR)/logs/7_1_eco_repair.log eco/eco_repair.tcl

$(ECO_TOP_DIR)/7_2_eco_route.odb: $(ECO_TOP_DIR)/7_1_eco_repair.odb $(ECO_TOP_DIR)/sums/route.sum
	$(call eco_route,$(ECO_TOP_ENV),$(ECO_TOP_DIR),7_2_eco_route)

# Round 2 repairs on the extracted wires of round 1's route, and routes again
# only the nets that it changed
$(ECO_TOP_DIR)/7_3_eco_repair.odb: $(ECO_TOP_DIR)/7_2_eco_route.odb $(ECO_TOP_DIR)/sums/repair.sum $(ECO_SLICE_CLOCK)
	EXTRACT_DB=$(ECO_TOP_DIR)/7_2_eco_route.odb EXTRACT_RULES=$(ECO_KIT)/rcx_patterns.rules \
	  EXTRACT_SPEF=$(ECO_TOP_DIR)/7_3_routed.spef \
	  $(OPENROAD) -log $(ECO_TOP_DIR)/logs/7_3_extract.log flow/checks/extract.tcl
	$(ECO_TOP_ENV) ECO_ROUND=2 $(OPENROAD) -log $(ECO_TOP_DIR)/logs/7_3_eco_repair.log eco/eco_repair.tcl

$(ECO_TOP_DIR)/7_4_eco_route.odb: $(ECO_TOP_DIR)/7_3_eco_repair.odb $(ECO_TOP_DIR)/sums/route.sum
	$(call eco_route,$(ECO_TOP_ENV) ECO_ROUND=2,$(ECO_TOP_DIR),7_4_eco_route)

# Threshold-voltage swaps on round 2's routed and extracted wires, which keep
# every wire, for the slew and setup that its own reroute left
$(ECO_TOP_DIR)/7_5_eco_vt.odb: $(ECO_TOP_DIR)/7_4_eco_route.odb $(ECO_TOP_DIR)/sums/vt.sum $(ECO_SLICE_CLOCK)
	EXTRACT_DB=$(ECO_TOP_DIR)/7_4_eco_route.odb EXTRACT_RULES=$(ECO_KIT)/rcx_patterns.rules \
	  EXTRACT_SPEF=$(ECO_TOP_DIR)/7_5_routed.spef \
	  $(OPENROAD) -log $(ECO_TOP_DIR)/logs/7_5_extract.log flow/checks/extract.tcl
	$(ECO_TOP_ENV) $(OPENROAD) -log $(ECO_TOP_DIR)/logs/7_5_eco_vt.log eco/eco_vt.tcl

$(ECO_TOP_DIR)/7_eco_final.odb $(ECO_TOP_DIR)/7_eco_final.def $(ECO_TOP_DIR)/7_eco_final.v \
    $(ECO_TOP_DIR)/7_eco_final.spef &: $(ECO_TOP_DIR)/7_5_eco_vt.odb $(ECO_TOP_DIR)/sums/final.sum $(ECO_SLICE_CLOCK)
	$(ECO_TOP_ENV) $(OPENROAD) -log $(ECO_TOP_DIR)/logs/7_6_eco_final.log eco/eco_finish.tcl

# The slices take their shapes from the ECO slice's GDS
$(ECO_TOP_DIR)/7_eco_final.gds: $(ECO_TOP_DIR)/7_eco_final.def $(ECO_TOP_SLICE_GDS) $(ECO_TOP_SLICE_LEF) \
    $(ECO_TOP_DIR)/sums/gds.sum
	$(PYTHON_EXE) $(TOP_SHARED)/stream.py --def $< --top vbw_top --tech $(KLAYOUT_TECH) \
	  --lef $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(ECO_TOP_SLICE_LEF) --gds $(TOP_CELL_GDS) \
	  --block-gds $(ECO_TOP_SLICE_GDS) --allow-empty '$(TOP_EMPTY)' --out $@ > $(ECO_TOP_DIR)/logs/7_eco_final_gds.log

# ----------------------------------------------------------------------------
# Top checks
# ----------------------------------------------------------------------------

# The top's own cells are counted in its database and each slice's cells in
# the ECO slice's netlist, once for each of the eight placements
ECO_TOP_BANNED = BANNED_LIST=$(ECO_KIT)/banned.txt CHECK_MACROS="$(SLICE_MACROS)" \
                 $(OPENROAD) eco/check_banned_levels.tcl

eco-top-banned: $(ECO_TOP_DIR)/7_eco_final.odb $(ECO_TOP_SLICE_V) $(ECO_KIT)/banned.txt
	CHECK_DB=$< CHECK_NETLISTS="vbw_slice $(ECO_TOP_SLICE_V)" CHECK_REPORT=$(ECO_TOP_DIR)/reports/banned_levels.txt \
	  $(ECO_TOP_BANNED) > $(ECO_TOP_DIR)/logs/check_banned_levels.log 2>&1 || \
	  { grep -E '^(check_banned|Error)' $(ECO_TOP_DIR)/logs/check_banned_levels.log; exit 1; }
	grep '^check_banned' $(ECO_TOP_DIR)/logs/check_banned_levels.log

# One flop of a copy of the slice netlist, and one flop of a copy of the top,
# take their banned SLVT masters. The check must fail on each copy and name
# the level.
ECO_TOP_FAULTS := $(ECO_TOP_DIR)/faults

eco-top-banned-fault: $(ECO_TOP_DIR)/7_eco_final.odb $(ECO_TOP_SLICE_V) $(ECO_KIT)/banned.txt
	@mkdir -p $(ECO_TOP_FAULTS)
	sed '0,/^ SDFHx1_ASAP7_75t_L /s// SDFHx1_ASAP7_75t_SL /' $(ECO_TOP_SLICE_V) > $(ECO_TOP_FAULTS)/vbw_slice.v
	test $$(grep -c '^ SDFHx1_ASAP7_75t_SL ' $(ECO_TOP_FAULTS)/vbw_slice.v) -eq 1
	BANNED_LIST=$(ECO_KIT)/banned.txt DAMAGE_DB=$< DAMAGE_OUT=$(ECO_TOP_FAULTS)/vbw_top.odb \
	  $(OPENROAD) eco/damage_banned.tcl > $(ECO_TOP_FAULTS)/damage_top.log 2>&1
	@for fault in "vbw_slice:$<:$(ECO_TOP_FAULTS)/vbw_slice.v" \
	             "vbw_top:$(ECO_TOP_FAULTS)/vbw_top.odb:$(ECO_TOP_SLICE_V)"; do \
	  IFS=: read level database netlist <<< "$$fault"; \
	  log=$(ECO_TOP_FAULTS)/check_$$level.log; \
	  if CHECK_DB=$$database CHECK_NETLISTS="vbw_slice $$netlist" CHECK_REPORT=$(ECO_TOP_FAULTS)/banned_$$level.txt \
	    $(ECO_TOP_BANNED) > $$log 2>&1; then \
	    echo "eco-top-banned-fault: the check passed a $$level with one banned flop"; exit 1; fi; \
	  grep -q "banned instances remain across the levels" $$log && \
	    grep -qE "^check_banned: $$level .* 1 banned" $$log || \
	    { echo "eco-top-banned-fault: the $$level run failed for another reason, see $$log"; exit 1; }; \
	  echo "eco-top-banned-fault: $$level caught, $$(grep -m1 "^check_banned: $$level" $$log)"; \
	done
	rm -f $(ECO_TOP_FAULTS)/vbw_top.odb

signoff-top-eco:
	signoff run signoff/vbw_top_eco.toml $(or $(SIGNOFF_FLAGS_vbw_top_eco),$(SIGNOFF_FLAGS)) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/vbw_top_eco

# ----------------------------------------------------------------------------
# Layout pictures of both ECO levels, for the run records
# ----------------------------------------------------------------------------

.PHONY: eco-images
eco-images: $(ECO_SLICE_DIR)/reports/7_eco_final.png $(ECO_TOP_DIR)/reports/7_eco_final.png

$(ECO_SLICE_DIR)/reports/7_eco_final.png: $(ECO_SLICE_DIR)/7_eco_final.odb $(FLOW_SCRIPTS)/image.tcl \
    $(FLOW_SCRIPTS)/shrink_image.py
	QT_QPA_PLATFORM=offscreen STAGE_DIR=$(ECO_SLICE_DIR) IMAGE_DB=7_eco_final IMAGE_WIDTH=500 \
	  IMAGE_FILE=$(ECO_SLICE_DIR)/reports/7_eco_final_full.png \
	  $(OPENROAD) -log $(ECO_SLICE_DIR)/logs/final_image.log $(FLOW_SCRIPTS)/image.tcl
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(ECO_SLICE_DIR)/reports/7_eco_final_full.png -rd width=420 \
	  -rd target=$@ -r $(FLOW_SCRIPTS)/shrink_image.py

$(ECO_TOP_DIR)/reports/7_eco_final.png: $(ECO_TOP_DIR)/7_eco_final.odb $(TOP_SCRIPTS)/image.tcl $(TOP_SCRIPTS)/image.py
	TOP_IMAGE_DB=$< TOP_IMAGE_BOXES=$(ECO_TOP_DIR)/reports/7_eco_final.boxes \
	  $(TOP_OPENROAD) $(TOP_SCRIPTS)/image.tcl > $(ECO_TOP_DIR)/logs/image_7_eco_final.log 2>&1
	TOP_IMAGE_BOXES=$(ECO_TOP_DIR)/reports/7_eco_final.boxes TOP_IMAGE=$@ klayout -zz -r $(TOP_SCRIPTS)/image.py
