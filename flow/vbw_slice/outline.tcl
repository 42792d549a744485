# ----------------------------------------------------------------------------
# outline.tcl : slice outline from the macro arrangement
# ----------------------------------------------------------------------------

# The width is set by the north row: the tag macro at the west end, then
# four back-to-back pairs of 42 um macros, with a pin channel after the tag
# and inside each pair. The height gives the starting utilization, but never
# less than record A under the north row with a halo on each.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size fakeram_256x64]  row_width    row_height
lassign [master_size fakeram_256x128] record_width record_height
lassign [master_size fakeram7_256x32] tag_width

set row_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    incr row_macros
  }
}
set pairs [expr {$row_macros / 2}]
set arranged_width [expr {$tag_width + ($pairs + 1) * $pin_channel + 2 * $pairs * $row_width}]

# Macro and cell area, as synthesized with scan flops
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } else {
    set cell_area [expr {$cell_area + $size}]
  }
}

# Widths on the common grid of sites and M5 tracks, heights on the common grid
# of rows and M4 tracks, so that flush macros keep their pins on track.
set x_grid 0.432
set y_grid 2.16
# The top is a 2:1 rectangle of two rows of four slices, so its spine height
# is about twice the slice's width less its height, plus 5 um of channels and
# margins. The core is widened until that spine reaches its planned height,
# and the pin channels of the north row take up the extra width.
set core_area_needed [expr {($macro_area + $cell_area) / $utilization}]
set width_gap [expr {($spine_height - 5.0) / 2.0}]
set spine_width [expr {($width_gap + sqrt($width_gap * $width_gap + 4.0 * $core_area_needed)) / 2.0}]
set core_width  [expr {ceil(max($arranged_width, $spine_width) / $x_grid) * $x_grid}]
set core_height [expr {$core_area_needed / $core_width}]
set least_height [expr {$row_height + $record_height + 2 * $macro_halo}]
if {$core_height < $least_height} {
  puts "warning: the west column needs [format %.1f $least_height] um, more than the utilization target allows"
  set core_height [expr {ceil($least_height / $y_grid) * $y_grid}]
} else {
  set core_height [expr {round($core_height / $y_grid) * $y_grid}]
}

# The outline was frozen with the pins at RTL freeze. Later netlists keep it,
# as long as the macro row still fits and the utilization stays in range.
if {[info exists frozen_core_size]} {
  lassign $frozen_core_size core_width core_height
  if {$core_width < $arranged_width || $core_height < $least_height} {
    error "outline: the frozen core $frozen_core_size no longer holds the macro arrangement"
  }
}

# Channels take up the rounding, so the row ends flush with the east edge
set pin_channel [expr {floor(($core_width - $tag_width - 2 * $pairs * $row_width) / ($pairs + 1) * 1000) / 1000}]

set core_area [list $core_margin $core_margin \
  [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
set die_area [list 0 0 \
  [expr {2 * $core_margin + $core_width}] [expr {2 * $core_margin + $core_height}]]
set start_utilization [expr {($macro_area + $cell_area) / ($core_width * $core_height)}]

puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height [lindex $die_area 2] [lindex $die_area 3]]
puts [format "outline: macros %.1f um2, cells %.1f um2, utilization %.3f, pin channel %.3f um" \
  $macro_area $cell_area $start_utilization $pin_channel]
