# ----------------------------------------------------------------------------
# top_route.mk : vbw_top routing, final views and GDS
# ----------------------------------------------------------------------------

# The shared stage scripts take the top's settings from route/settings.tcl,
# which adds the slice views to the kit's Liberty
TOP_ROUTE_ENV  = FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(TOP_SHARED) LEVEL_DIR=$(TOP_SCRIPTS)/route \
                 STAGE_DIR=$(TOP_DIR) KIT_DIR=$(TOP_DIR)/kit THREADS=$(THREADS) \
                 TOP_VIEW_LIB_SS=$(TOP_VIEW_LIB_SS) TOP_VIEW_LIB_FF=$(TOP_VIEW_LIB_FF)
TOP_STAGE      = $(TOP_ROUTE_ENV) $(TOP_OPENROAD) $(1)

.PHONY: top-route top-repair top-eco top-slew top-final top-views

top-route: $(TOP_DIR)/5_1_grt.odb $(TOP_DIR)/5_2_route.odb
top-repair: $(TOP_DIR)/5_4_repair.odb
top-eco: $(TOP_DIR)/5_5_eco.odb
top-slew: $(TOP_DIR)/5_6_slew.odb
top-repair-last: $(TOP_DIR)/5_7_repair.odb
top-eco-last: $(TOP_DIR)/5_8_eco.odb
top-final: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v \
           $(TOP_DIR)/6_final.spef $(TOP_DIR)/6_final.gds
top-views: $(TOP_DIR)/final/vbw_top.lef $(TOP_DIR)/final/vbw_top_ss.lib $(TOP_DIR)/final/vbw_top_ff.lib

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

TOP_ROUTE_COMMON := $(TOP_SCRIPTS)/route/settings.tcl $(TOP_SCRIPTS)/settings.tcl \
                    $(TOP_SHARED)/common.tcl $(TOP_SHARED)/kit.tcl

$(TOP_DIR)/stamps/grt.md5: $(TOP_SHARED)/global_route.tcl $(TOP_SHARED)/corners.tcl $(TOP_SCRIPTS)/route/clock_pins.tcl \
                         $(TOP_ROUTE_COMMON) top-force
	$(top_stamp)
$(TOP_DIR)/stamps/route.md5: $(TOP_SHARED)/detail_route.tcl $(TOP_ROUTE_COMMON) top-force
	$(top_stamp)
$(TOP_DIR)/stamps/repair.md5: $(TOP_SHARED)/route_repair.tcl $(TOP_SHARED)/corners.tcl $(TOP_SCRIPTS)/route/repair.tcl \
                           $(TOP_ROUTE_COMMON) top-force
	$(top_stamp)
$(TOP_DIR)/stamps/repair_last.md5: $(TOP_SCRIPTS)/route/repair_last.tcl $(TOP_SHARED)/route_repair.tcl \
                                 $(TOP_SHARED)/corners.tcl $(TOP_SCRIPTS)/route/repair.tcl $(TOP_ROUTE_COMMON) top-force
	$(top_stamp)
$(TOP_DIR)/stamps/eco.md5: $(TOP_SHARED)/route_eco.tcl $(TOP_SHARED)/corners.tcl $(TOP_ROUTE_COMMON) top-force
	$(top_stamp)
$(TOP_DIR)/stamps/slew.md5: $(TOP_SHARED)/route_slew.tcl flow/checks/extract.tcl $(TOP_SHARED)/corners.tcl \
                          $(TOP_ROUTE_COMMON) top-force
	$(top_stamp)
$(TOP_DIR)/stamps/final.md5: $(TOP_SHARED)/finish.tcl $(TOP_SHARED)/corners.tcl $(TOP_ROUTE_COMMON) top-force
	$(top_stamp)
$(TOP_DIR)/stamps/gds.md5: $(TOP_SHARED)/stream.py top-force
	$(top_stamp)
$(TOP_DIR)/stamps/views.md5: $(TOP_SCRIPTS)/views.tcl $(TOP_SHARED)/corners.tcl $(TOP_ROUTE_COMMON) top-force
	$(top_stamp)

# The slice layout is copied like its views, so that the GDS holds the slice
# that the top was routed against
TOP_SLICE_GDS ?= $(BUILD)/vbw_slice/6_final.gds
TOP_VIEW_GDS   = $(TOP_DIR)/slice/vbw_slice.gds

$(TOP_DIR)/stamps/slice_gds.md5: top-force
	@mkdir -p $(@D) $(TOP_DIR)/slice
	@set -o pipefail; tmp=$@.new.$$$$; md5sum $(TOP_SLICE_GDS) > $$tmp || { rm -f $$tmp; exit 1; }; \
	  if cmp -s $$tmp $@ && test -f $(TOP_VIEW_GDS); then rm $$tmp; else \
	  cp $(TOP_SLICE_GDS) $(TOP_VIEW_GDS); mv $$tmp $@; fi

TOP_ROUTE_DEPS := $(TOP_STAGE_DEPS) $(TOP_DIR)/stamps/slice_ff.md5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The nets to the slice clock pins are then guided on the top layers
$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_cts.odb $(TOP_DIR)/stamps/grt.md5 $(TOP_ROUTE_DEPS)
	$(call TOP_STAGE,$(TOP_SHARED)/global_route.tcl) $(call TOP_LOG,5_1_grt)
	$(call TOP_STAGE,$(TOP_SCRIPTS)/route/clock_pins.tcl) $(call TOP_LOG,5_1_clock_pins)

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_1_grt.odb $(TOP_DIR)/stamps/route.md5 $(TOP_ROUTE_DEPS)
	$(call TOP_STAGE,$(TOP_SHARED)/detail_route.tcl) $(call TOP_LOG,5_2_route)

$(TOP_DIR)/5_3_repair.odb: $(TOP_DIR)/5_2_route.odb $(TOP_DIR)/stamps/repair.md5 $(TOP_ROUTE_DEPS)
	$(call TOP_STAGE,$(TOP_SHARED)/route_repair.tcl) $(call TOP_LOG,5_3_repair)

# A second round reads the first round's new nets extracted: on them the
# first round's result read -42.7 ps at SS (a hold buffer left to drive an
# input's long wire, and a BUFx2 in the rast_ready output's chain)
$(TOP_DIR)/5_4_repair.odb: $(TOP_DIR)/5_3_repair.odb $(TOP_DIR)/stamps/repair.md5 $(TOP_ROUTE_DEPS)
	REPAIR_SOURCE=5_3_repair REPAIR_STAGE=5_4_repair \
	  $(call TOP_STAGE,$(TOP_SHARED)/route_repair.tcl) $(call TOP_LOG,5_4_repair)

# The last setup and slew misses are mended on the routed wires by swapping
# cells to their SLVT twins, which keep footprint and pins, so nothing is
# routed again
$(TOP_DIR)/5_5_eco.odb: $(TOP_DIR)/5_4_repair.odb $(TOP_DIR)/stamps/eco.md5 $(TOP_ROUTE_DEPS)
	ECO_SOURCE=5_4_repair ECO_STAGE=5_5_eco \
	  $(call TOP_STAGE,$(TOP_SHARED)/route_eco.tcl) $(call TOP_LOG,5_5_eco)

# The ahb_hrdata outputs kept 339 ps of slew after the swaps, through 145 um
# of channel wire from a repair buffer to the output buffer at the south
# edge (make_signoff_01). A repeater halves such a wire. Only the split nets
# are routed again, so the wires are extracted in a session of their own
# first (route_slew.tcl). A route that stops on a pin with no access point
# (DRT-1231) runs again in a new session with every net routed afresh.
$(TOP_DIR)/5_6_slew.odb: $(TOP_DIR)/5_5_eco.odb $(TOP_DIR)/stamps/slew.md5 $(TOP_ROUTE_DEPS)
	EXTRACT_DB=$(TOP_DIR)/5_5_eco.odb EXTRACT_RULES=$(TOP_PLATFORM)/rcx_patterns.rules \
	  EXTRACT_SPEF=$(TOP_DIR)/5_6_slew_routed.spef \
	  $(TOP_OPENROAD) flow/checks/extract.tcl $(call TOP_LOG,5_6_extract)
	SLEW_SOURCE=5_5_eco SLEW_STAGE=5_6_slew SLEW_SPEF=$(TOP_DIR)/5_6_slew_routed.spef \
	  $(call TOP_STAGE,$(TOP_SHARED)/route_slew.tcl) $(call TOP_LOG,5_6_slew) || \
	{ grep -q 'ERROR DRT-1231' $(TOP_DIR)/logs/5_6_slew.log && \
	  SLEW_ROUTE_AFRESH=1 SLEW_SOURCE=5_5_eco SLEW_STAGE=5_6_slew SLEW_SPEF=$(TOP_DIR)/5_6_slew_routed.spef \
	  $(call TOP_STAGE,$(TOP_SHARED)/route_slew.tcl) $(call TOP_LOG,5_6_slew_afresh); }

# A third round on the slew stage's wires. When that stage's route stops on
# DRT-1231 it routes every net afresh, and in make_signoff_07 those wires
# left an input hold miss of -3.9 ps at FF (l2r_rsp_data[236] to fill_data),
# which only a repair with its own route can mend.
$(TOP_DIR)/5_7_repair.odb: $(TOP_DIR)/5_6_slew.odb $(TOP_DIR)/stamps/repair_last.md5 $(TOP_ROUTE_DEPS)
	REPAIR_SOURCE=5_6_slew REPAIR_STAGE=5_7_repair \
	  $(call TOP_STAGE,$(TOP_SCRIPTS)/route/repair_last.tcl) $(call TOP_LOG,5_7_repair)

# The third round's route can leave a load just over its slew limit: in
# make_signoff_08 output22946/A read 320.6 ps against 320 at SS after it,
# at the end of a 32.4 fF channel wire from a BUFx16f. The swaps of 5_5 run
# once more on its extracted wires, so the driver of such a net takes its
# SLVT twin, which keeps every wire.
$(TOP_DIR)/5_8_eco.odb: $(TOP_DIR)/5_7_repair.odb $(TOP_DIR)/stamps/eco.md5 $(TOP_ROUTE_DEPS)
	ECO_SOURCE=5_7_repair ECO_STAGE=5_8_eco \
	  $(call TOP_STAGE,$(TOP_SHARED)/route_eco.tcl) $(call TOP_LOG,5_8_eco)

# ----------------------------------------------------------------------------
# Fill, netlist, DEF and parasitics
# ----------------------------------------------------------------------------

# The top is repaired on its extracted wires like the slice: routing moved
# the clock at the input ports' reference and left hold misses at FF
# (top_route_04: -17.3 ps at fill_data[133])
# The repair also buffers the long input ports at the port and moves a
# register clock pin off the tree's upper levels (flow/vbw_top/route/repair.tcl;
# signoff_top_03 read 48 slew faults and a lockup latch's clock at 79.1 ps).
# TOP_FINAL_SOURCE = 5_2_route finishes without the repair stage.
TOP_FINAL_SOURCE ?= 5_8_eco

$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef &: \
    $(TOP_DIR)/$(TOP_FINAL_SOURCE).odb $(TOP_DIR)/stamps/final.md5 $(TOP_ROUTE_DEPS)
	FINAL_SOURCE=$(TOP_FINAL_SOURCE) $(call TOP_STAGE,$(TOP_SHARED)/finish.tcl) $(call TOP_LOG,6_final)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The slices stay instances of one vbw_slice cell, which takes its shapes
# from the slice GDS. Their SRAMs have no layout and stay empty cells.
TOP_CELL_GDS   := $(foreach vt,$(TOP_VT),$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_EMPTY      ?= fakeram.*

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(TOP_DIR)/stamps/gds.md5 $(TOP_DIR)/stamps/slice_gds.md5
	$(PYTHON_EXE) $(TOP_SHARED)/stream.py --def $< --top vbw_top --tech $(KLAYOUT_TECH) \
	  --lef $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_VIEW_LEF) --gds $(TOP_CELL_GDS) \
	  --block-gds $(TOP_VIEW_GDS) --allow-empty '$(TOP_EMPTY)' --out $@ $(call TOP_LOG,6_final_gds)

# ----------------------------------------------------------------------------
# Views for integration
# ----------------------------------------------------------------------------

$(TOP_DIR)/final/vbw_top.lef: $(TOP_DIR)/6_final.odb $(TOP_DIR)/stamps/views.md5
	@mkdir -p $(@D)
	VIEW=lef VIEW_FILE=$@ $(call TOP_STAGE,$(TOP_SCRIPTS)/views.tcl) $(call TOP_LOG,final_view_lef)

# One session a corner, each on the extracted parasitics. The TT view reads
# the committed slice view, which equals the routed slice's.
TOP_SLICE_LIB_TT ?= views/vbw_slice/vbw_slice_tt.lib

$(TOP_DIR)/final/vbw_top_%.lib: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef \
    $(TOP_DIR)/stamps/views.md5 $(TOP_ROUTE_DEPS)
	@mkdir -p $(@D)
	VIEW=$* VIEW_FILE=$@ TOP_VIEW_LIB_TT=$(TOP_SLICE_LIB_TT) \
	  $(call TOP_STAGE,$(TOP_SCRIPTS)/views.tcl) $(call TOP_LOG,final_view_$*)
