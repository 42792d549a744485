# ----------------------------------------------------------------------------
# handoff.mk : integration views of both levels, frozen and after the ECO
# ----------------------------------------------------------------------------

HANDOFF          := $(BUILD)/handoff
HANDOFF_SESSIONS := $(BUILD)/handoff_sessions
HANDOFF_CORNERS  := SS TT FF
HANDOFF_STA       = sta -no_init -no_splash -threads $(THREADS) -exit

.PHONY: handoff handoff-slice handoff-top handoff-slice-eco handoff-top-eco handoff-trial handoff-sdc-fault

handoff: handoff-slice handoff-top handoff-slice-eco handoff-top-eco

# ----------------------------------------------------------------------------
# ECO top views
# ----------------------------------------------------------------------------

ECO_TOP_FINAL := $(ECO_TOP_DIR)/final

$(ECO_TOP_FINAL)/vbw_top.lef: $(ECO_TOP_DIR)/7_eco_final.odb $(TOP_SCRIPTS)/views.tcl
	@mkdir -p $(@D)
	VIEW=lef VIEW_DB=7_eco_final VIEW_FILE=$@ $(ECO_TOP_ENV) $(OPENROAD) -log $(ECO_TOP_DIR)/logs/final_view_lef.log \
	  $(TOP_SCRIPTS)/views.tcl

$(ECO_TOP_FINAL)/vbw_top_%.lib: $(ECO_TOP_DIR)/7_eco_final.odb $(ECO_TOP_DIR)/7_eco_final.spef $(TOP_SCRIPTS)/views.tcl
	@mkdir -p $(@D)
	VIEW=$* VIEW_DB=7_eco_final VIEW_FILE=$@ TOP_VIEW_LIB_TT=$(ECO_TOP_VIEWS)/vbw_slice_tt.lib $(ECO_TOP_ENV) \
	  $(OPENROAD) -log $(ECO_TOP_DIR)/logs/final_view_$*.log $(TOP_SCRIPTS)/views.tcl

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The committed SDC sets its port budgets from the mean clock arrival on the
# reading session's own netlist, so the hand-off gets one SDC a mode and
# corner instead, written with plain port delays from a session like
# sign-off's (flow/scripts/handoff_sdc.tcl). Each session leaves its port
# slacks in HANDOFF_SESSIONS, for the check on the hand-off files.
handoff_mode      = $(word 1,$(subst _, ,$(1)))
handoff_corner    = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(word 2,$(subst _, ,$(1))))))
handoff_sdc_files = $(foreach mode,func shift,$(foreach corner,ss tt ff,$(1)/$(2)_$(mode)_$(corner).sdc))

# $(1) session name, $(2) design, $(3) folder, $(4) database without its
# extension, $(5) session environment, $(6) views of the hardened blocks
define handoff_sdc_rule
$(3)/$(2)_%.sdc: $(4).odb $(4).spef constraints/$(2)_func.sdc constraints/$(2)_shift.sdc \
    $(FLOW_SCRIPTS)/handoff_sdc.tcl $(FLOW_SCRIPTS)/handoff_timing.tcl \
    $(if $(6),$(6)/vbw_slice_ss.lib $(6)/vbw_slice_tt.lib $(6)/vbw_slice_ff.lib)
	@mkdir -p $$(@D) $(HANDOFF_SESSIONS)/$(1)
	$(5) HANDOFF_CORNER=$$(call handoff_corner,$$*) HANDOFF_MODE_SDC=constraints/$(2)_$$(call handoff_mode,$$*).sdc \
	  HANDOFF_DB=$(4).odb HANDOFF_SPEF=$(4).spef HANDOFF_SDC=$$@ HANDOFF_SLACKS=$(HANDOFF_SESSIONS)/$(1)/$(2)_$$*.slacks \
	  HANDOFF_BLOCK_LIB=$(if $(6),$(6)/vbw_slice_$$(word 2,$$(subst _, ,$$*)).lib) \
	  $(OPENROAD) -log $(HANDOFF_SESSIONS)/$(1)/$(2)_$$*.log $(FLOW_SCRIPTS)/handoff_sdc.tcl
endef

$(eval $(call handoff_sdc_rule,vbw_slice,vbw_slice,$(HANDOFF)/vbw_slice,$(SLICE_DIR)/6_final,$(SLICE_ENV),))
$(eval $(call handoff_sdc_rule,vbw_top,vbw_top,$(HANDOFF)/vbw_top,$(TOP_DIR)/6_final,$(TOP_ROUTE_ENV),$(SLICE_DIR)/final))
$(eval $(call handoff_sdc_rule,vbw_slice_eco,vbw_slice,$(HANDOFF)/vbw_slice_eco,$(ECO_SLICE_DIR)/7_eco_final,$(ECO_SLICE_ENV),))
$(eval $(call handoff_sdc_rule,vbw_top_eco,vbw_top,$(HANDOFF)/vbw_top_eco,$(ECO_TOP_DIR)/7_eco_final,$(ECO_TOP_ENV),$(ECO_TOP_VIEWS)))

# A fresh sta session on the hand-off folder alone (netlist, SPEF, the
# written SDC, the kit's Liberty and a hardened block's hand-off Liberty)
# must give every port the slacks of the writer's session.
# $(1) session name, $(2) design, $(3) folder, $(4) environment, $(5) hand-off
# folder of the hardened blocks
define handoff_sdc_check
	@failed=0; for mode in func shift; do for corner in $(HANDOFF_CORNERS); do \
	  lower=$${corner,,}; stem=$(2)_$${mode}_$$lower; log=$(HANDOFF_SESSIONS)/$(1)/$$stem.check.log; \
	  $(4) CHECK_CORNER=$$corner CHECK_FOLDER=$(3) CHECK_SDC=$(3)/$$stem.sdc \
	    CHECK_SLACKS=$(HANDOFF_SESSIONS)/$(1)/$$stem.slacks CHECK_BLOCK_LIB=$(if $(5),$(5)/vbw_slice_$$lower.lib) \
	    $(HANDOFF_STA) flow/checks/handoff_sdc_check.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^handoff_sdc_check|^Error' $$log || { echo "$$log: no verdict"; failed=1; }; \
	done; done; test $$failed -eq 0
endef

# ----------------------------------------------------------------------------
# Collected views
# ----------------------------------------------------------------------------

# One folder a level and version: GDS, LEF, Liberty at SS, TT and FF, the
# routed netlist, the extracted parasitics, the constraints of each mode and
# corner and the pin order. The kit has one set of extraction rules (the ECO
# its scaled copy), so one SPEF serves the three corners.
# $(1) folder, $(2) design, $(3) database stem, $(4) views folder, $(5) stage folder
define handoff_views
	@mkdir -p $(HANDOFF)/$(1)
	cp $(5)/$(3).gds $(HANDOFF)/$(1)/$(2).gds
	cp $(5)/$(3).v $(HANDOFF)/$(1)/$(2).v
	cp $(5)/$(3).spef $(HANDOFF)/$(1)/$(2).spef
	cp $(4)/$(2).lef $(4)/$(2)_ss.lib $(4)/$(2)_tt.lib $(4)/$(2)_ff.lib $(HANDOFF)/$(1)/
	python3 flow/scripts/pin_order.py --lef $(4)/$(2).lef --out $(HANDOFF)/$(1)/$(2)_pins.csv
endef

handoff-slice: slice-final slice-final-views $(call handoff_sdc_files,$(HANDOFF)/vbw_slice,vbw_slice)
	$(call handoff_views,vbw_slice,vbw_slice,6_final,$(SLICE_DIR)/final,$(SLICE_DIR))
	$(call handoff_sdc_check,vbw_slice,vbw_slice,$(HANDOFF)/vbw_slice,$(SLICE_ENV),)

handoff-top: handoff-slice top-final top-views $(TOP_DIR)/final/vbw_top_tt.lib \
             $(call handoff_sdc_files,$(HANDOFF)/vbw_top,vbw_top)
	$(call handoff_views,vbw_top,vbw_top,6_final,$(TOP_DIR)/final,$(TOP_DIR))
	$(call handoff_sdc_check,vbw_top,vbw_top,$(HANDOFF)/vbw_top,$(TOP_ROUTE_ENV),$(HANDOFF)/vbw_slice)

handoff-slice-eco: eco-slice eco-slice-views $(call handoff_sdc_files,$(HANDOFF)/vbw_slice_eco,vbw_slice)
	$(call handoff_views,vbw_slice_eco,vbw_slice,7_eco_final,$(ECO_SLICE_DIR)/final,$(ECO_SLICE_DIR))
	$(call handoff_sdc_check,vbw_slice_eco,vbw_slice,$(HANDOFF)/vbw_slice_eco,$(ECO_SLICE_ENV),)

handoff-top-eco: handoff-slice-eco eco-top $(ECO_TOP_FINAL)/vbw_top.lef $(ECO_TOP_FINAL)/vbw_top_ss.lib \
                 $(ECO_TOP_FINAL)/vbw_top_tt.lib $(ECO_TOP_FINAL)/vbw_top_ff.lib \
                 $(call handoff_sdc_files,$(HANDOFF)/vbw_top_eco,vbw_top)
	$(call handoff_views,vbw_top_eco,vbw_top,7_eco_final,$(ECO_TOP_FINAL),$(ECO_TOP_DIR))
	$(call handoff_sdc_check,vbw_top_eco,vbw_top,$(HANDOFF)/vbw_top_eco,$(ECO_TOP_ENV),$(HANDOFF)/vbw_slice_eco)

# ----------------------------------------------------------------------------
# Trial on the slice's clock tree
# ----------------------------------------------------------------------------

# The writer and its check run on the clock tree stage before the slice is
# routed, with the placement estimate written as the SPEF
HANDOFF_TRIAL := $(BUILD)/handoff_trial

$(SLICE_DIR)/4_cts.v $(SLICE_DIR)/4_cts.spef &: $(SLICE_DIR)/4_cts.odb flow/checks/placed_parasitics.tcl
	$(SLICE_ENV) PLACED_STAGE=4_cts PLACED_NETLIST=$(SLICE_DIR)/4_cts.v PLACED_SPEF=$(SLICE_DIR)/4_cts.spef \
	  $(OPENROAD) -log $(SLICE_DIR)/logs/4_cts_parasitics.log flow/checks/placed_parasitics.tcl

$(eval $(call handoff_sdc_rule,slice_trial,vbw_slice,$(HANDOFF_TRIAL),$(SLICE_DIR)/4_cts,$(SLICE_ENV),))

handoff-trial: $(SLICE_DIR)/4_cts.v $(SLICE_DIR)/4_cts.spef $(call handoff_sdc_files,$(HANDOFF_TRIAL),vbw_slice)
	cp $(SLICE_DIR)/4_cts.v $(HANDOFF_TRIAL)/vbw_slice.v
	cp $(SLICE_DIR)/4_cts.spef $(HANDOFF_TRIAL)/vbw_slice.spef
	$(call handoff_sdc_check,slice_trial,vbw_slice,$(HANDOFF_TRIAL),$(SLICE_ENV),)

# ----------------------------------------------------------------------------
# Check of the check
# ----------------------------------------------------------------------------

# The check must fail on a copy of a slice's written SDC in which the setup
# budget of one input is 1 ps longer. HANDOFF_FAULT names the session:
# vbw_slice, vbw_slice_eco or slice_trial.
HANDOFF_FAULT        ?= vbw_slice
HANDOFF_FAULT_PORT   ?= tile_valid
HANDOFF_FAULT_FOLDER := $(if $(filter slice_trial,$(HANDOFF_FAULT)),$(HANDOFF_TRIAL),$(HANDOFF)/$(HANDOFF_FAULT))
HANDOFF_FAULT_DIR    := $(HANDOFF_SESSIONS)/fault

handoff-sdc-fault:
	@mkdir -p $(HANDOFF_FAULT_DIR)
	awk 'index($$0, "-max -add_delay [get_ports {$(HANDOFF_FAULT_PORT)}]") && /^set_input_delay / \
	  { $$2 = sprintf("%.4f", $$2 + 1); found = 1 } { print } END { exit !found }' \
	  $(HANDOFF_FAULT_FOLDER)/vbw_slice_func_ss.sdc > $(HANDOFF_FAULT_DIR)/vbw_slice_func_ss.sdc
	if $(SLICE_ENV) CHECK_CORNER=SS CHECK_FOLDER=$(HANDOFF_FAULT_FOLDER) \
	  CHECK_SDC=$(HANDOFF_FAULT_DIR)/vbw_slice_func_ss.sdc \
	  CHECK_SLACKS=$(HANDOFF_SESSIONS)/$(HANDOFF_FAULT)/vbw_slice_func_ss.slacks \
	  $(HANDOFF_STA) flow/checks/handoff_sdc_check.tcl > $(HANDOFF_FAULT_DIR)/check.log 2>&1; then \
	  echo "hand-off SDC check passed a setup budget of $(HANDOFF_FAULT_PORT) 1 ps long"; exit 1; fi
	grep -E '^port +$(HANDOFF_FAULT_PORT) +setup|^handoff_sdc_check' $(HANDOFF_FAULT_DIR)/check.log
	grep -q -E '^port +$(HANDOFF_FAULT_PORT) +setup' $(HANDOFF_FAULT_DIR)/check.log
	grep -q '^handoff_sdc_check FAIL' $(HANDOFF_FAULT_DIR)/check.log
