# ----------------------------------------------------------------------------
# channel_width.tcl : plain channels between slices at the top
# ----------------------------------------------------------------------------

source $::env(TOP_SCRIPTS)/settings.tcl
source $::env(TOP_SCRIPTS)/checks.tcl
set db_file $::env(CHECK_DB)
if {![file exists $db_file]} {
  error "missing input $db_file"
}
read_db $db_file
set limit 12.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set rows  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
if {[dict size $rows] != 2} {
  error "slices stand in [dict size $rows] rows, not 2"
}

set widest 0.0
dict for {y slices} $rows {
  set slices [lsort -integer -index 0 $slices]
  foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
    set width [expr {([lindex $east 0] - [lindex $west 1]) / double($dbu)}]
    set widest [expr {max($widest, $width)}]
    puts [format "  %-24s %-24s %8.3f um" [lindex $west 2] [lindex $east 2] $width]
  }
}
set verdict [expr {$widest <= $limit ? "pass" : "FAIL"}]
puts [format "channel_width  widest channel between slices %.3f um   limit %.1f um   %s" $widest $limit $verdict]

# The channels count only on a legal placement
check_slices
if {$verdict ne "pass"} {
  exit 1
}
