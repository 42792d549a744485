# ----------------------------------------------------------------------------
# settings.tcl : top settings for the shared routing stages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. settings.tcl]

set design            vbw_top
set vt_list           {LVT RVT SLVT}
set macro_masters     {}
set dont_use          $::env(TOP_DONT_USE)
set flow_sdc          $::env(TOP_SDC)
set clock_wire_layer  M6                   ;# the trunk's layer, as in the tree stage
set setup_margin_ps   0

# Margins of the repair at global route for the detailed route. Once routed,
# the top read 37 ps of setup worse than at global route and broke the slew
# limit on 105 pins (top_route_05).
set route_setup_margin_ps 25
set route_slew_margin     20

# The router keeps clock nets that drive no register to this range, and so
# holds the trunk and H-tree on the layers of their double-width rule. With
# M4 as the lowest, it laid the trunk on single-width M4 and M5, and the
# slice pins' clock arrived 570 to 590 ps after the root.
set min_clock_layer   M6

# A route that has not converged by pass 12 goes on to fill, GDS and
# sign-off, whose DRC check reports what is left, so that every later check
# runs on the routed top
set route_end_iter        12
set route_keep_violations 1

# The slices' timing views, which are build files, join the kit's Liberty of
# each corner
if {[info procs kit_cell_liberty] eq ""} {
  rename kit_liberty kit_cell_liberty
}
proc kit_liberty {corner} {
  set views [dict create SS $::env(TOP_VIEW_LIB_SS) FF $::env(TOP_VIEW_LIB_FF)]
  return [concat [kit_cell_liberty $corner] [dict get $views $corner]]
}
