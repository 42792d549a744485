# ----------------------------------------------------------------------------
# handoff.mk : integration views of both levels, frozen and after the ECO
# ----------------------------------------------------------------------------

HANDOFF := $(BUILD)/handoff

.PHONY: handoff handoff-slice handoff-top handoff-slice-eco handoff-top-eco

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
# Collected views
# ----------------------------------------------------------------------------

# One folder a level and version: GDS, LEF, Liberty at SS, TT and FF, the
# routed netlist, the extracted parasitics, the constraints of each mode and
# the pin order. The kit has one set of extraction rules (the ECO its scaled
# copy), so one SPEF serves the three corners.
# $(1) folder, $(2) design, $(3) database stem, $(4) views folder, $(5) stage folder
define handoff_views
	@mkdir -p $(HANDOFF)/$(1)
	cp $(5)/$(3).gds $(HANDOFF)/$(1)/$(2).gds
	cp $(5)/$(3).v $(HANDOFF)/$(1)/$(2).v
	cp $(5)/$(3).spef $(HANDOFF)/$(1)/$(2).spef
	cp $(4)/$(2).lef $(4)/$(2)_ss.lib $(4)/$(2)_tt.lib $(4)/$(2)_ff.lib $(HANDOFF)/$(1)/
	cp constraints/$(2)_func.sdc constraints/$(2)_shift.sdc $(HANDOFF)/$(1)/
	python3 flow/scripts/pin_order.py --lef $(4)/$(2).lef --out $(HANDOFF)/$(1)/$(2)_pins.csv
endef

handoff-slice: slice-final slice-final-views
	$(call handoff_views,vbw_slice,vbw_slice,6_final,$(SLICE_DIR)/final,$(SLICE_DIR))

handoff-top: top-final top-views $(TOP_DIR)/final/vbw_top_tt.lib
	$(call handoff_views,vbw_top,vbw_top,6_final,$(TOP_DIR)/final,$(TOP_DIR))

handoff-slice-eco: eco-slice eco-slice-views
	$(call handoff_views,vbw_slice_eco,vbw_slice,7_eco_final,$(ECO_SLICE_DIR)/final,$(ECO_SLICE_DIR))

handoff-top-eco: eco-top $(ECO_TOP_FINAL)/vbw_top.lef $(ECO_TOP_FINAL)/vbw_top_ss.lib \
                 $(ECO_TOP_FINAL)/vbw_top_tt.lib $(ECO_TOP_FINAL)/vbw_top_ff.lib
	$(call handoff_views,vbw_top_eco,vbw_top,7_eco_final,$(ECO_TOP_FINAL),$(ECO_TOP_DIR))
