# ----------------------------------------------------------------------------
# pins.tcl : top pins by interface and edge
# ----------------------------------------------------------------------------

set block    [ord::get_db_block]
set um       [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set middle   [expr {([$die xMin] + [$die xMax]) / 2.0 / $um}]

# The spine lies between the two slice rows
set spine_y0 -Inf
set spine_y1 Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq $north_orient} {
    set spine_y1 [expr {min($spine_y1, [$box yMin] / double($um))}]
  } else {
    set spine_y0 [expr {max($spine_y0, [$box yMax] / double($um))}]
  }
}

# The middle channel of each row lies on the die's centre line
set north  [format "top:%.3f-%.3f"    [expr {$middle - $pin_span_north / 2}] [expr {$middle + $pin_span_north / 2}]]
set south  [format "bottom:%.3f-%.3f" [expr {$middle - $pin_span_south / 2}] [expr {$middle + $pin_span_south / 2}]]
set east   [format "right:%.3f-%.3f"  $spine_y0 $spine_y1]
set west   [format "left:%.3f-%.3f"   $spine_y0 $spine_y1]
set corner [format "left:%.3f-%.3f"   {*}$pin_corner_west]

set sides [dict create $north {} $south {} $east {} $west {} $corner {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -regexp -- $name {
    {^rast_}                            { dict lappend sides $north  $name }
    {^(l2w|l2r)_}                       { dict lappend sides $east   $name }
    {^(ahb_|clk_fabric$|rst_fabric_n$)} { dict lappend sides $south  $name }
    {^(clk_core|rst_core_n)$}           { dict lappend sides $corner $name }
    {^scan_}                            { dict lappend sides $west   $name }
    default                             { error "pins: no edge for port $name" }
  }
}

dict for {region names} $sides {
  puts "pins: [llength $names] on $region"
  set_io_pin_constraint -pin_names $names -region $region
}

# The L2 ports fill the spine's height on the east edge, so pins may take
# every track.
place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver \
  -min_distance 1 -min_distance_in_tracks
