# ----------------------------------------------------------------------------
# units.mk : synthesized cells by RTL unit at both levels
# ----------------------------------------------------------------------------

UNITS_DIR    ?= $(BUILD)/units
UNITS_SCRIPT := flow/checks/unit_cells.tcl
UNITS_KIT    := $(UNITS_DIR)/kit

.PHONY: unit-cells
unit-cells: $(UNITS_DIR)/slice/units.txt $(UNITS_DIR)/top/units.txt
	@for level in slice top; do echo "$$level"; cat $(UNITS_DIR)/$$level/units.txt; done

# Run-time copy of the kit's SS Liberty
$(UNITS_KIT)/.done:
	@mkdir -p $(@D)
	for file in $(KIT_LIB_DIR)/asap7sc7p5t_*_SS_nldm_2*.lib*; do \
	  zcat -f $$file > $(@D)/$$(basename $$file .gz); done
	touch $@

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

$(UNITS_DIR)/slice/units.txt: $(UNITS_SCRIPT) $(SLICE_RTL) designs/vbw_slice.json $(SLICE_COMMON) \
                              $(UNITS_KIT)/.done
	@mkdir -p $(@D)
	UNIT_LEVEL=slice UNIT_DIR=$(@D) RTL_FILES="$(SLICE_RTL)" FLOW_HOME=$(FLOW_HOME) \
	FLOW_SCRIPTS=$(FLOW_SCRIPTS) LEVEL_DIR=$(SLICE_LEVEL) KIT_DIR=$(UNITS_KIT) \
	  yosys -q -l $(@D)/unit_cells.log -c $(UNITS_SCRIPT)

# The driver, load, period, tie and buffer values repeat those that the
# top-synth recipe in top.mk sets inline.
$(UNITS_DIR)/top/units.txt: $(UNITS_SCRIPT) $(TOP_RTL) design.json $(UNITS_KIT)/.done
	@mkdir -p $(@D)
	UNIT_LEVEL=top UNIT_DIR=$(@D) RTL_FILES="$(TOP_RTL)" FLOW_HOME=$(FLOW_HOME) \
	TOP_SYNTH_LIBS="$(subst $(TOP_DIR)/kit/,$(UNITS_KIT)/,$(TOP_CELL_LIBS_SS))" \
	TOP_MACRO_LIBS="$(foreach macro,$(TOP_SLICE_MACROS),$(TOP_LIB_DIR)/$(macro).lib)" \
	TOP_DFF_LIB=$(UNITS_KIT)/asap7sc7p5t_SEQ_$(call top_vt_name,$(TOP_PRIMARY_VT))_SS_nldm_220123.lib \
	TOP_DONT_USE="$(TOP_DONT_USE)" \
	TOP_ABC_DRIVER=BUFx2_ASAP7_75t_$(TOP_PRIMARY_VT) TOP_ABC_LOAD=3.898 TOP_CLOCK_PS=943 \
	TOP_TIEHI="TIEHIx1_ASAP7_75t_$(TOP_PRIMARY_VT) H" TOP_TIELO="TIELOx1_ASAP7_75t_$(TOP_PRIMARY_VT) L" \
	TOP_MIN_BUF="BUFx2_ASAP7_75t_$(TOP_PRIMARY_VT) A Y" \
	  yosys -q -l $(@D)/unit_cells.log -c $(UNITS_SCRIPT)
