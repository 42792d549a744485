# ----------------------------------------------------------------------------
# route.mk : vbw_slice routing, final views and GDS
# ----------------------------------------------------------------------------

PYTHON_EXE     ?= python3
KIT_PLATFORM   := $(FLOW_HOME)/platforms/asap7
KLAYOUT_TECH   := $(KIT_PLATFORM)/KLayout/asap7.lyt

# A level's settings, read with tclsh: $(call level_setting,LEVEL_DIR,NAME)
level_setting   = $(shell printf 'source $(1)/settings.tcl\nputs $$%s\n' $(2) | tclsh)
kit_vt_tag      = $(subst SLVT,SL,$(subst LVT,L,$(subst RVT,R,$(1))))

.PHONY: slice-route slice-repair slice-final slice-final-views

slice-route:       $(SLICE_DIR)/5_1_grt.odb $(SLICE_DIR)/5_2_route.odb
slice-repair:      $(SLICE_DIR)/5_3_repair.odb
slice-final:       $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.v \
                   $(SLICE_DIR)/6_final.spef $(SLICE_DIR)/6_final.gds
slice-final-views: $(SLICE_DIR)/final/vbw_slice.lef $(SLICE_DIR)/final/vbw_slice_ss.lib \
                   $(SLICE_DIR)/final/vbw_slice_tt.lib $(SLICE_DIR)/final/vbw_slice_ff.lib

# ----------------------------------------------------------------------------
# Input checksums
# ----------------------------------------------------------------------------

SLICE_INPUTS_grt         := $(FLOW_SCRIPTS)/global_route.tcl $(FLOW_SCRIPTS)/corners.tcl \
                            $(SLICE_SDC) $(SLICE_COMMON)
SLICE_INPUTS_route       := $(FLOW_SCRIPTS)/detail_route.tcl $(SLICE_COMMON)
SLICE_INPUTS_repair      := $(FLOW_SCRIPTS)/route_repair.tcl $(FLOW_SCRIPTS)/corners.tcl \
                            $(SLICE_SDC) $(SLICE_COMMON)
SLICE_INPUTS_final       := $(FLOW_SCRIPTS)/finish.tcl $(FLOW_SCRIPTS)/corners.tcl \
                            $(SLICE_SDC) $(SLICE_COMMON)
SLICE_INPUTS_gds         := $(FLOW_SCRIPTS)/stream.py $(SLICE_LEVEL)/settings.tcl
SLICE_INPUTS_final_views := $(FLOW_SCRIPTS)/abstract.tcl $(SLICE_SDC) $(SLICE_COMMON)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(SLICE_DIR)/5_1_grt.odb: $(SLICE_DIR)/4_cts.odb $(SLICE_DIR)/sums/grt.sum
	$(SLICE_ENV) $(OPENROAD) -log $(SLICE_DIR)/logs/5_1_grt.log $(FLOW_SCRIPTS)/global_route.tcl

$(SLICE_DIR)/5_2_route.odb: $(SLICE_DIR)/5_1_grt.odb $(SLICE_DIR)/sums/route.sum
	$(SLICE_ENV) $(OPENROAD) -log $(SLICE_DIR)/logs/5_2_route.log $(FLOW_SCRIPTS)/detail_route.tcl

# Slew, setup and hold repaired on the extracted wires as an ECO: only new
# and resized cells move, and only their nets are routed again
$(SLICE_DIR)/5_3_repair.odb: $(SLICE_DIR)/5_2_route.odb $(SLICE_DIR)/sums/repair.sum
	$(SLICE_ENV) $(OPENROAD) -log $(SLICE_DIR)/logs/5_3_repair.log $(FLOW_SCRIPTS)/route_repair.tcl

# ----------------------------------------------------------------------------
# Fill, netlist, DEF and parasitics
# ----------------------------------------------------------------------------

# One SPEF, because the platform's extraction rules hold a single RC corner.
# SLICE_FINAL_SOURCE = 5_2_route finishes the routed database without the
# repair stage, which routes every net again (about 80 minutes).
SLICE_FINAL_SOURCE ?= 5_2_route

$(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.v $(SLICE_DIR)/6_final.spef &: \
    $(SLICE_DIR)/$(SLICE_FINAL_SOURCE).odb $(SLICE_DIR)/sums/final.sum
	$(SLICE_ENV) FINAL_SOURCE=$(SLICE_FINAL_SOURCE) $(OPENROAD) -log $(SLICE_DIR)/logs/6_final.log $(FLOW_SCRIPTS)/finish.tcl

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The platform ships no layout of the fakerams, so they stay empty cells and
# are black boxes at sign-off. A level with hardened blocks lists their GDS
# in its macro GDS.
SLICE_VT        := $(call kit_vt_tag,$(call level_setting,$(SLICE_LEVEL),vt_list))
SLICE_MACROS    := $(call level_setting,$(SLICE_LEVEL),macro_masters)
SLICE_LEFS      := $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,$(SLICE_VT),$(KIT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(foreach macro,$(SLICE_MACROS),$(KIT_PLATFORM)/lef/$(macro).lef)
SLICE_CELL_GDS  := $(foreach vt,$(SLICE_VT),$(KIT_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_MACRO_GDS ?=
SLICE_EMPTY     ?= fakeram.*

$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.def $(SLICE_DIR)/sums/gds.sum
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/stream.py --def $< --top vbw_slice --tech $(KLAYOUT_TECH) \
	  --lef $(SLICE_LEFS) --gds $(SLICE_CELL_GDS) $(SLICE_MACRO_GDS) \
	  --allow-empty '$(SLICE_EMPTY)' --out $@ > $(SLICE_DIR)/logs/6_final_gds.log

# ----------------------------------------------------------------------------
# Views of the globally routed slice, to start the top early
# ----------------------------------------------------------------------------

# The tree is built and repaired by global route, so these views carry the
# slice's own insertion on placement estimates. They let the top's stages
# run beside the slice's detailed route (TOP_SLICE_LEF and TOP_SLICE_LIB_SS
# and _FF point at them); sign-off always reads the routed views below.
.PHONY: slice-grt-views
slice-grt-views: $(SLICE_DIR)/grt/vbw_slice.lef $(SLICE_DIR)/grt/vbw_slice_ss.lib \
                 $(SLICE_DIR)/grt/vbw_slice_ff.lib

$(SLICE_DIR)/grt/vbw_slice.lef: $(SLICE_DIR)/5_1_grt.odb $(SLICE_DIR)/sums/final_views.sum
	@mkdir -p $(@D)
	$(SLICE_ENV) VIEW_DB=5_1_grt VIEW=lef VIEW_FILE=$@ \
	  $(OPENROAD) -log $(SLICE_DIR)/logs/grt_view_lef.log $(FLOW_SCRIPTS)/abstract.tcl

$(SLICE_DIR)/grt/vbw_slice_%.lib: $(SLICE_DIR)/5_1_grt.odb $(SLICE_DIR)/sums/final_views.sum
	@mkdir -p $(@D)
	$(SLICE_ENV) VIEW_DB=5_1_grt VIEW=$* VIEW_FILE=$@ \
	  $(OPENROAD) -log $(SLICE_DIR)/logs/grt_view_$*.log $(FLOW_SCRIPTS)/abstract.tcl

# ----------------------------------------------------------------------------
# Views of the routed slice for the top level
# ----------------------------------------------------------------------------

$(SLICE_DIR)/final/vbw_slice.lef: $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/sums/final_views.sum
	@mkdir -p $(@D)
	$(SLICE_ENV) VIEW_DB=6_final VIEW=lef VIEW_FILE=$@ \
	  $(OPENROAD) -log $(SLICE_DIR)/logs/final_view_lef.log $(FLOW_SCRIPTS)/abstract.tcl

# One session a corner, each on the extracted parasitics
$(SLICE_DIR)/final/vbw_slice_%.lib: $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.spef \
    $(SLICE_DIR)/sums/final_views.sum
	@mkdir -p $(@D)
	$(SLICE_ENV) VIEW_DB=6_final VIEW=$* VIEW_SPEF=$(SLICE_DIR)/6_final.spef VIEW_FILE=$@ \
	  $(OPENROAD) -log $(SLICE_DIR)/logs/final_view_$*.log $(FLOW_SCRIPTS)/abstract.tcl

# ----------------------------------------------------------------------------
# Layout picture of the finished slice
# ----------------------------------------------------------------------------

.PHONY: slice-final-image
slice-final-image: $(SLICE_DIR)/reports/6_final.png

# The routed picture is mostly wires, so it is scaled down for the run records
$(SLICE_DIR)/reports/6_final.png: $(SLICE_DIR)/6_final.odb $(FLOW_SCRIPTS)/image.tcl $(FLOW_SCRIPTS)/shrink_image.py
	QT_QPA_PLATFORM=offscreen STAGE_DIR=$(SLICE_DIR) IMAGE_DB=6_final IMAGE_WIDTH=500 \
	  IMAGE_FILE=$(SLICE_DIR)/reports/6_final_full.png \
	  $(OPENROAD) -log $(SLICE_DIR)/logs/final_image.log $(FLOW_SCRIPTS)/image.tcl
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(SLICE_DIR)/reports/6_final_full.png -rd width=420 \
	  -rd target=$@ -r $(FLOW_SCRIPTS)/shrink_image.py

# ----------------------------------------------------------------------------
# Committed views of the routed slice
# ----------------------------------------------------------------------------

# The top is built on these copies (TOP_SLICE_LEF, TOP_SLICE_LIB_SS and _FF),
# and the slice's sign-off holds them equal to the views above. Refresh and
# commit them with every change to the slice.
SLICE_COMMITTED_VIEWS := views/vbw_slice

.PHONY: slice-commit-views
slice-commit-views: slice-final-views
	@mkdir -p $(SLICE_COMMITTED_VIEWS)
	cp $(SLICE_DIR)/final/vbw_slice.lef $(SLICE_DIR)/final/vbw_slice_ss.lib \
	  $(SLICE_DIR)/final/vbw_slice_tt.lib $(SLICE_DIR)/final/vbw_slice_ff.lib $(SLICE_COMMITTED_VIEWS)/
