# ----------------------------------------------------------------------------
# top_cts.mk : top-level clock tree and post-tree repair
# ----------------------------------------------------------------------------

TOP_SLICE_LIB_FF ?= views/vbw_slice/vbw_slice_ff.lib
TOP_VIEW_LIB_FF   = $(TOP_DIR)/slice/vbw_slice_ff.lib
TOP_CELL_LIBS_FF  = $(call top_corner_libs,FF)
TOP_LIBS_FF       = $(TOP_CELL_LIBS_FF) $(TOP_VIEW_LIB_FF)

export TOP_LIBS_FF

# The fast view is copied like the slow one, so that a run reads one pair
$(TOP_DIR)/stamps/slice_ff.md5: top-force $(TOP_SLICE_LIB_FF)
	@mkdir -p $(@D) $(TOP_DIR)/slice
	@set -o pipefail; tmp=$@.new.$$$$; md5sum $(TOP_SLICE_LIB_FF) | cut -d ' ' -f 1 > $$tmp || { rm -f $$tmp; exit 1; }; \
	  if cmp -s $$tmp <(cut -d ' ' -f 1 $@ 2>/dev/null) && test -f $(TOP_VIEW_LIB_FF); then rm $$tmp; else \
	  cp $(TOP_SLICE_LIB_FF) $(TOP_VIEW_LIB_FF); mv $$tmp $@; fi
$(TOP_DIR)/stamps/cts.md5: $(TOP_SCRIPTS)/cts.tcl $(TOP_SCRIPTS)/tree.tcl \
                           $(TOP_SHARED)/common.tcl $(TOP_SHARED)/kit.tcl top-force
	$(top_stamp)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

.PHONY: top-cts
top-cts: $(TOP_DIR)/4_cts.odb

# common.tcl takes the level's settings and folders from these variables
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_3_detail.odb $(TOP_DIR)/stamps/cts.md5 \
                      $(TOP_DIR)/stamps/slice_ff.md5 $(TOP_STAGE_DEPS)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	FLOW_SCRIPTS=$(TOP_SHARED) LEVEL_DIR=$(TOP_SCRIPTS) STAGE_DIR=$(TOP_DIR) KIT_DIR=$(TOP_DIR)/kit \
	  THREADS=$(THREADS) $(TOP_OPENROAD) $(TOP_SCRIPTS)/cts.tcl $(call TOP_LOG,4_cts)
