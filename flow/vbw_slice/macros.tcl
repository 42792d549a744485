# ----------------------------------------------------------------------------
# macros.tcl : slice macro placement and pin channels
# ----------------------------------------------------------------------------

# Every fakeram has its pins on the left edge. MY turns them east.
#
#   north  | tag |ch| mask  ch raw0 | raw1  ch raw2 | raw3  ch raw4 | raw5  ch raw6 |
#          | MY  |  | MY       R0   | MY       R0   | MY       R0   | MY       R0   |
#   west   record A (MY, pins east)                   record B (R0, pins west)  east
#   south  signal pins, centred
#
# The raw rows follow the beat order west to east. Record A and record B sit
# in the south corners beside the lanes, flush with the core edges, so that no
# short rows are left beside them.

proc macro_insts {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc one_macro {master pattern} {
  set found [macro_insts $master $pattern]
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]: $found"
  }
  return [lindex $found 0]
}

set record_a [one_macro fakeram_256x128 *record_a*]
set record_b [one_macro fakeram_256x128 *record_b*]
set tag      [one_macro fakeram7_256x32 *]
set mask     [one_macro fakeram_256x64 *mask*]
set raw_rows [lsearch -all -inline -not -exact [macro_insts fakeram_256x64] $mask]
set north_row [concat [list $mask] $raw_rows]

lassign $core_area core_llx core_lly core_urx core_ury
set row_y [expr {$core_ury - $row_height}]

# North row
place_macro -macro_name $tag -location [list $core_llx $row_y] -orientation MY -exact
set x [expr {$core_llx + $tag_width + $pin_channel}]
foreach {west east} $north_row {
  place_macro -macro_name $west -location [list $x $row_y] -orientation MY -exact
  set x [expr {$x + $row_width + $pin_channel}]
  place_macro -macro_name $east -location [list $x $row_y] -orientation R0 -exact
  set x [expr {$x + $row_width}]
}

# Records in the south corners
place_macro -macro_name $record_a -location [list $core_llx $core_lly] -orientation MY -exact
place_macro -macro_name $record_b \
  -location [list [expr {$core_urx - $record_width}] $core_lly] -orientation R0 -exact

foreach name [concat $north_row [list $tag $record_a $record_b]] {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Pin channels: after the tag and inside each pair, held free of cells so
# that the macro pins keep their routing tracks.
set channels [list [list [expr {$core_llx + $tag_width}] $row_y \
  [expr {$core_llx + $tag_width + $pin_channel}] $core_ury]]
set x [expr {$core_llx + $tag_width + $pin_channel + $row_width}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  lappend channels [list $x $row_y [expr {$x + $pin_channel}] $core_ury]
  set x [expr {$x + $pin_channel + 2 * $row_width}]
}
foreach channel $channels {
  create_blockage -region $channel
}
