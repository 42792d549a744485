# ----------------------------------------------------------------------------
# slices.tcl : eight slice placements, two rows facing the spine
# ----------------------------------------------------------------------------

# Slice index from the instance name, as the RTL numbers its generate loop
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
    error "slices: no index in the instance name [$inst getName]"
  }
  if {[dict exists $slices $index]} { error "slices: index $index appears twice" }
  dict set slices $index $inst
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
  error "slices: expected slices 0 to 7, found [lsort -integer [dict keys $slices]]"
}

# North row in R0 and south row in MX, so both rows have their pins on the spine
dict for {index inst} $slices {
  set column [expr {$index % 4}]
  set x [expr {$field_x0 + $column * $slice_pitch}]
  if {$index < 4} {
    set y      [expr {$field_y1 - $slice_height}]
    set orient $north_orient
  } else {
    set y      $field_y0
    set orient $south_orient
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "slices: %d %-28s %s at (%.3f, %.3f)" $index [$inst getName] $orient \
    [to_um [$box xMin]] [to_um [$box yMin]]]
}
