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

# The slices' timing views, which are build files, join the kit's Liberty of
# each corner
if {[info procs kit_cell_liberty] eq ""} {
  rename kit_liberty kit_cell_liberty
}
proc kit_liberty {corner} {
  set views [dict create SS $::env(TOP_VIEW_LIB_SS) FF $::env(TOP_VIEW_LIB_FF)]
  return [concat [kit_cell_liberty $corner] [dict get $views $corner]]
}
