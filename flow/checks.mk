# ----------------------------------------------------------------------------
# checks.mk : project checks of the targets outside sign-off
# ----------------------------------------------------------------------------

BUILD               ?= build
CHECKS_DIR          := $(BUILD)/checks
CHECKS_FAULTS       := $(CHECKS_DIR)/faults
CHECKS_THREADS      ?= 2

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

CHECK_SLICE_DB      ?= $(SLICE_DIR)/6_final.odb
CHECK_SLICE_V       ?= $(SLICE_DIR)/6_final.v
CHECK_SLICE_SPEF_SS ?= $(SLICE_DIR)/6_final.spef
CHECK_SLICE_SPEF_FF ?= $(SLICE_DIR)/6_final.spef
CHECK_SLICE_PLACED  ?= $(SLICE_DIR)/3_place.odb
CHECK_SLICE_STAGE   ?= $(SLICE_DIR)
CHECK_TOP_DB        ?= $(TOP_DIR)/6_final.odb
CHECK_TOP_V         ?= $(TOP_DIR)/6_final.v
CHECK_TOP_SPEF_SS   ?= $(TOP_DIR)/6_final.spef
CHECK_TOP_SPEF_FF   ?= $(TOP_DIR)/6_final.spef

# Before the top has a clock tree, CHECK_DRY_RUN = 1 gives a dry run of flat
# timing, which prints its figures and never passes.
CHECK_DRY_RUN       ?= 0

CHECK_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(FLOW_SCRIPTS) LEVEL_DIR=$(SLICE_LEVEL) \
            KIT_DIR=$(SLICE_DIR)/kit TOP_SCRIPTS=$(TOP_SCRIPTS)
CHECK_OPENROAD = openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit
CHECK_STA      = sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit
CHECK_VERDICTS = '^(flat_timing|reset_release|clock_insertion|clock_balance|clock_skew|slvt_share|hold_buffers|slice_utilization|channel_width|clock_pin_wires) |^flat timing|^report_clock_skew|^port reference|^Error'

CHECK_STEPS := check-flat-SS check-flat-FF check-insertion-eco check-slvt check-hold check-utilization check-channel \
               check-clock-pins
CHECK_FAULT_STEPS := check-flat-fault check-slvt-fault check-hold-fault check-utilization-fault \
                     check-channel-fault check-clock-pins-fault

.PHONY: checks checks-fault checks-force check-insertion-eco check-slvt check-hold check-utilization check-channel \
        check-clock-pins \
        $(CHECK_FAULT_STEPS)

checks-force:

# Every check runs, and the target fails if any of them failed
checks checks-fault:
	@mkdir -p $(CHECKS_DIR)
	@passed=0; failed=0; \
	for step in $(if $(filter checks,$@),$(CHECK_STEPS),$(CHECK_FAULT_STEPS)); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); echo "$@: $$step passed"; \
	  else failed=$$((failed+1)); echo "$@: $$step FAILED"; fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Flat timing, clock insertion and skew
# ----------------------------------------------------------------------------

# The top's nets that reach a slice pin, joined with the slice port nets
.PRECIOUS: $(CHECKS_DIR)/joined_%.spef
$(CHECKS_DIR)/joined_%.spef: checks-force
	@mkdir -p $(@D)
	tclsh flow/checks/spef_stitch.tcl vbw_slice $(CHECK_TOP_V) \
	  $(CHECK_SLICE_SPEF_$*) $(CHECK_TOP_SPEF_$*) $@

# One session a mode and corner
CHECK_FLAT = $(CHECK_ENV) FLAT_TOP_NETLIST=$(CHECK_TOP_V) FLAT_SLICE_NETLIST=$(CHECK_SLICE_V) \
             FLAT_DRY_RUN=$(CHECK_DRY_RUN) $(CHECK_STA) flow/checks/flat_timing.tcl

check-flat-%: $(CHECKS_DIR)/joined_%.spef
	@failed=0; for mode in func shift; do \
	  log=$(CHECKS_DIR)/flat_$${mode}_$*.log; \
	  FLAT_MODE=$$mode FLAT_CORNER=$* FLAT_SDC=constraints/vbw_top_$$mode.sdc \
	    FLAT_SLICE_SPEF=$(CHECK_SLICE_SPEF_$*) FLAT_JOINED_SPEF=$< $(CHECK_FLAT) > $$log 2>&1 || failed=1; \
	  grep -E $(CHECK_VERDICTS) $$log; \
	done; test $$failed -eq 0

# Clock insertion under the kit update's wire capacitance: both levels are
# extracted again with the scaled rules (eco/scale_rc.py), and the latest
# arrival must still meet 595 ps. Slack is not judged here, since the ECO
# repairs it.
CHECK_ECO_RC   := $(CHECKS_DIR)/eco_rc
CHECK_ECO_KIT  := $(BUILD)/eco_kit

$(CHECK_ECO_RC)/%.spef: $(CHECK_ECO_KIT)/rcx_patterns.rules checks-force
	@mkdir -p $(@D)
	EXTRACT_DB=$(CHECK_$(if $(filter vbw_slice,$*),SLICE,TOP)_DB) EXTRACT_RULES=$< EXTRACT_SPEF=$@ \
	  $(CHECK_OPENROAD) flow/checks/extract.tcl > $(@D)/extract_$*.log 2>&1

check-insertion-eco: $(CHECK_ECO_RC)/vbw_slice.spef $(CHECK_ECO_RC)/vbw_top.spef
	tclsh flow/checks/spef_stitch.tcl vbw_slice $(CHECK_TOP_V) $(CHECK_ECO_RC)/vbw_slice.spef \
	  $(CHECK_ECO_RC)/vbw_top.spef $(CHECK_ECO_RC)/joined.spef
	-FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=constraints/vbw_top_func.sdc \
	  FLAT_SLICE_SPEF=$(CHECK_ECO_RC)/vbw_slice.spef FLAT_JOINED_SPEF=$(CHECK_ECO_RC)/joined.spef \
	  $(CHECK_FLAT) > $(CHECK_ECO_RC)/flat_func_SS.log 2>&1
	@grep -E $(CHECK_VERDICTS) $(CHECK_ECO_RC)/flat_func_SS.log
	@grep -q '^clock_insertion .* pass$$' $(CHECK_ECO_RC)/flat_func_SS.log

# ----------------------------------------------------------------------------
# Cell shares at each level
# ----------------------------------------------------------------------------

check-slvt check-hold:
	@mkdir -p $(CHECKS_DIR)
	@script=$(if $(filter check-slvt,$@),slvt_share,hold_buffers); failed=0; \
	for db in $(CHECK_SLICE_DB) $(CHECK_TOP_DB); do \
	  log=$(CHECKS_DIR)/$${script}_$$(basename $$(dirname $$db)).log; \
	  CHECK_DB=$$db $(CHECK_OPENROAD) flow/checks/$$script.tcl > $$log 2>&1 || failed=1; \
	  grep -E $(CHECK_VERDICTS) $$log; \
	done; test $$failed -eq 0

# ----------------------------------------------------------------------------
# Slice utilization and top channels
# ----------------------------------------------------------------------------

# The slice floorplan check measures the starting utilization on the placed
# slice. Only its utilization item is judged here.
check-utilization:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_ENV) STAGE_DIR=$(CHECK_SLICE_STAGE) CHECK_DB=$(CHECK_SLICE_PLACED) \
	  $(CHECK_OPENROAD) flow/checks/floorplan_check.tcl > $(CHECKS_DIR)/utilization.log 2>&1; \
	line=$$(grep -E '^(pass|FAIL) starting utilization' $(CHECKS_DIR)/utilization.log); \
	if [ -z "$$line" ]; then \
	  grep -E '^Error' $(CHECKS_DIR)/utilization.log; \
	  echo "slice_utilization no utilization figure in $(CHECKS_DIR)/utilization.log   FAIL"; exit 1; fi; \
	echo "slice_utilization $${line#* }   $${line%% *}"; \
	test "$${line%% *}" = pass

check-channel:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_ENV) CHECK_DB=$(CHECK_TOP_DB) $(CHECK_OPENROAD) flow/checks/channel_width.tcl \
	  > $(CHECKS_DIR)/channel_width.log 2>&1; status=$$?; \
	grep -E $(CHECK_VERDICTS)'|^check_slices' $(CHECKS_DIR)/channel_width.log; \
	test $$status -eq 0

# ----------------------------------------------------------------------------
# Wires into the slice clock pins
# ----------------------------------------------------------------------------

check-clock-pins:
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DB=$(CHECK_TOP_DB) $(CHECK_OPENROAD) flow/checks/clock_pin_wires.tcl \
	  > $(CHECKS_DIR)/clock_pin_wires.log 2>&1; status=$$?; \
	grep -E $(CHECK_VERDICTS)'|^  ' $(CHECKS_DIR)/clock_pin_wires.log; \
	test $$status -eq 0

# ----------------------------------------------------------------------------
# Bad inputs, each of which must fail with its message
# ----------------------------------------------------------------------------

# expect_failure LOG PATTERN: the run must have failed and logged PATTERN
expect_failure = if grep -qE '$(2)' $(1); then echo "$@: caught, $$(grep -m1 -E '$(2)' $(1))"; \
                 else echo "$@: $(1) lacks '$(2)'"; exit 1; fi

# A slice SPEF that is missing; slice 3 clocked about 220 ps late, the top's
# registers of column 1 clocked 400 ps late, and the rise of rst_fabric_n
# without a hold check
check-flat-fault: $(CHECKS_DIR)/joined_SS.spef
	@mkdir -p $(CHECKS_FAULTS)
	@if FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=constraints/vbw_top_func.sdc \
	  FLAT_SLICE_SPEF=$(CHECKS_FAULTS)/missing.spef FLAT_JOINED_SPEF=$< \
	  $(CHECK_FLAT) > $(CHECKS_FAULTS)/flat_missing.log 2>&1; then \
	  echo "$@: flat timing passed without a slice SPEF"; exit 1; fi
	@$(call expect_failure,$(CHECKS_FAULTS)/flat_missing.log,missing input .*missing.spef)
	@cat constraints/vbw_top_func.sdc tests/cases/flat_clock_fault.sdc tests/cases/flat_top_fault.sdc \
	  > $(CHECKS_FAULTS)/late_slice.sdc
	@if FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=$(CHECKS_FAULTS)/late_slice.sdc \
	  FLAT_SLICE_SPEF=$(CHECK_SLICE_SPEF_SS) FLAT_JOINED_SPEF=$< \
	  $(CHECK_FLAT) > $(CHECKS_FAULTS)/flat_late_slice.log 2>&1; then \
	  echo "$@: flat timing passed a late slice clock"; exit 1; fi
	@grep -E $(CHECK_VERDICTS) $(CHECKS_FAULTS)/flat_late_slice.log
	@$(call expect_failure,$(CHECKS_FAULTS)/flat_late_slice.log,^clock_insertion .* FAIL$$)
	@$(call expect_failure,$(CHECKS_FAULTS)/flat_late_slice.log,^clock_skew .* FAIL$$)
	@$(call expect_failure,$(CHECKS_FAULTS)/flat_late_slice.log,^clock_balance .* FAIL$$)
	@$(call expect_failure,$(CHECKS_FAULTS)/flat_late_slice.log,^reset_release .*hold.* FAIL$$)

# Every RVT cell of the slice swapped to SLVT
check-slvt-fault:
	@mkdir -p $(CHECKS_FAULTS)
	@DAMAGE=slvt CHECK_DB=$(CHECK_SLICE_DB) DAMAGED_DB=$(CHECKS_FAULTS)/slvt.odb \
	  $(CHECK_OPENROAD) flow/checks/damage_copy.tcl > $(CHECKS_FAULTS)/slvt_damage.log 2>&1
	@if CHECK_DB=$(CHECKS_FAULTS)/slvt.odb $(CHECK_OPENROAD) flow/checks/slvt_share.tcl \
	  > $(CHECKS_FAULTS)/slvt.log 2>&1; then echo "$@: SLVT check passed the damaged copy"; exit 1; fi
	@$(call expect_failure,$(CHECKS_FAULTS)/slvt.log,^slvt_share .* FAIL$$)
	@rm -f $(CHECKS_FAULTS)/slvt.odb

# Hold buffers worth 12% of the slice's cell area added
check-hold-fault:
	@mkdir -p $(CHECKS_FAULTS)
	@DAMAGE=hold CHECK_DB=$(CHECK_SLICE_DB) DAMAGED_DB=$(CHECKS_FAULTS)/hold.odb \
	  $(CHECK_OPENROAD) flow/checks/damage_copy.tcl > $(CHECKS_FAULTS)/hold_damage.log 2>&1
	@if CHECK_DB=$(CHECKS_FAULTS)/hold.odb $(CHECK_OPENROAD) flow/checks/hold_buffers.tcl \
	  > $(CHECKS_FAULTS)/hold.log 2>&1; then echo "$@: hold check passed the damaged copy"; exit 1; fi
	@$(call expect_failure,$(CHECKS_FAULTS)/hold.log,^hold_buffers .* FAIL$$)
	@rm -f $(CHECKS_FAULTS)/hold.odb

# The synthesized cell area given 10% too high
check-utilization-fault:
	@mkdir -p $(CHECKS_FAULTS)/slice/reports
	@awk '$$1 == "cell_area_um2" { $$2 = $$2 * 1.1 } { print }' $(CHECK_SLICE_STAGE)/reports/synth_cells.txt \
	  > $(CHECKS_FAULTS)/slice/reports/synth_cells.txt
	@if $(MAKE) --no-print-directory check-utilization CHECK_SLICE_STAGE=$(CHECKS_FAULTS)/slice \
	  CHECKS_DIR=$(CHECKS_FAULTS) > $(CHECKS_FAULTS)/utilization.txt 2>&1; then \
	  echo "$@: utilization check passed the damaged cell area"; exit 1; fi
	@$(call expect_failure,$(CHECKS_FAULTS)/utilization.txt,^slice_utilization starting utilization .* FAIL$$)

# Slices 1 to 3 moved east, so the first north channel is 12.96 um
check-channel-fault:
	@mkdir -p $(CHECKS_FAULTS)
	@DAMAGE=channel CHECK_DB=$(CHECK_TOP_DB) DAMAGED_DB=$(CHECKS_FAULTS)/channel.odb \
	  $(CHECK_OPENROAD) flow/checks/damage_copy.tcl > $(CHECKS_FAULTS)/channel_damage.log 2>&1
	@if $(CHECK_ENV) CHECK_DB=$(CHECKS_FAULTS)/channel.odb $(CHECK_OPENROAD) flow/checks/channel_width.tcl \
	  > $(CHECKS_FAULTS)/channel.log 2>&1; then echo "$@: channel check passed the damaged copy"; exit 1; fi
	@$(call expect_failure,$(CHECKS_FAULTS)/channel.log,^channel_width .* FAIL$$)
	@rm -f $(CHECKS_FAULTS)/channel.odb

# The first net into the slice clock pins laid 30 um on M3 from each pin
check-clock-pins-fault:
	@mkdir -p $(CHECKS_FAULTS)
	@DAMAGE=clock_pins CHECK_DB=$(CHECK_TOP_DB) DAMAGED_DB=$(CHECKS_FAULTS)/clock_pins.odb \
	  $(CHECK_OPENROAD) flow/checks/damage_copy.tcl > $(CHECKS_FAULTS)/clock_pins_damage.log 2>&1
	@if CHECK_DB=$(CHECKS_FAULTS)/clock_pins.odb $(CHECK_OPENROAD) flow/checks/clock_pin_wires.tcl \
	  > $(CHECKS_FAULTS)/clock_pins.log 2>&1; then echo "$@: clock pin check passed the damaged copy"; exit 1; fi
	@$(call expect_failure,$(CHECKS_FAULTS)/clock_pins.log,^clock_pin_wires .* FAIL$$)
	@rm -f $(CHECKS_FAULTS)/clock_pins.odb

# ----------------------------------------------------------------------------
# The same checks on the kit-update ECO databases
# ----------------------------------------------------------------------------

# Both levels after the ECO, with the SPEF that each ECO stage extracted with
# the updated rules, in folders of their own. Flat timing at SS also judges
# the clock insertion and skew; the SLVT share, the hold buffers, the wires
# into the slice clock pins and the scan shift read the ECO databases and
# netlists. The four-state reset check reads
# the RTL, which the ECO leaves as it is, and is not repeated here.
ECO_CHECK_VARS = CHECKS_DIR=$(BUILD)/checks_eco SCAN_DIR=$(BUILD)/scan_eco \
  CHECK_SLICE_DB=$(ECO_SLICE_DIR)/7_eco_final.odb CHECK_SLICE_V=$(ECO_SLICE_DIR)/7_eco_final.v \
  CHECK_SLICE_SPEF_SS=$(ECO_SLICE_DIR)/7_eco_final.spef CHECK_SLICE_SPEF_FF=$(ECO_SLICE_DIR)/7_eco_final.spef \
  CHECK_TOP_DB=$(ECO_TOP_DIR)/7_eco_final.odb CHECK_TOP_V=$(ECO_TOP_DIR)/7_eco_final.v \
  CHECK_TOP_SPEF_SS=$(ECO_TOP_DIR)/7_eco_final.spef CHECK_TOP_SPEF_FF=$(ECO_TOP_DIR)/7_eco_final.spef \
  SCAN_SLICE_NETLIST=$(ECO_SLICE_DIR)/7_eco_final.v SCAN_TOP_NETLIST=$(ECO_TOP_DIR)/7_eco_final.v
ECO_CHECK_STEPS = check-flat-SS check-flat-FF check-slvt check-hold check-clock-pins scan-sim-slice scan-sim-top

.PHONY: eco-own-checks
eco-own-checks:
	@mkdir -p $(BUILD)/checks_eco
	@passed=0; failed=0; \
	for step in $(ECO_CHECK_STEPS); do \
	  if $(MAKE) --no-print-directory $$step $(ECO_CHECK_VARS); then passed=$$((passed+1)); echo "$@: $$step passed"; \
	  else failed=$$((failed+1)); echo "$@: $$step FAILED"; fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
