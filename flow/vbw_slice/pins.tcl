# ----------------------------------------------------------------------------
# pins.tcl : slice signal pins on the south edge
# ----------------------------------------------------------------------------

# West to east: the fill side, control and scan, the tile link, then the
# eviction side. The clock is put into the middle of this order, which falls
# in the tile data, and at the middle of the edge. Pins sit on M5 tracks,
# every third track, and step over the M5 supply straps.

set pin_layer  M5
set pin_pitch  0.144
set pin_length 0.600
set pin_order {
  fill_rsp_data fill_rsp_beat fill_rsp_valid fill_req_credit fill_req_valid fill_req_addr
  rst_n scan_en scan_in scan_out flush_done
  tile_credit tile_valid tile_data
  evict_credit evict_ack evict_valid evict_addr evict_data
}
set clock_pin clk

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name || [string match "${name}\\\[*\\\]" $bterm_name]} {
      lappend bits $bterm_name
    }
  }
  return [lsort -dictionary $bits]
}

set ordered {}
foreach name $pin_order {
  set bits [port_bits $block $name]
  if {$bits eq {}} {
    error "no port matches $name"
  }
  lappend ordered {*}$bits
}

# Every signal port exactly once
set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend signals [$bterm getName]
}
set listed [concat $ordered [list $clock_pin]]
if {[lsort $listed] ne [lsort $signals] || [llength [lsort -unique $listed]] != [llength $listed]} {
  error "pin order and ports differ"
}

# Split so that the clock is in the middle
set half [expr {[llength $ordered] / 2}]
set pins [concat [lrange $ordered 0 [expr {$half - 1}]] [list $clock_pin] [lrange $ordered $half end]]

# M5 supply straps to step over, with a track of space each side
set layer [[ord::get_db_tech] findLayer $pin_layer]
set pitch [$layer getPitch]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer} continue
      lappend straps [list [expr {[$box xMin] - $pitch}] [expr {[$box xMax] + $pitch}]]
    }
  }
}

proc clear_of {x straps} {
  foreach strap $straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      return 0
    }
  }
  return 1
}

# Track positions from the middle out, so that the row stays centred
set step    [expr {round($pin_pitch * $dbu)}]
set offset  [lindex [[$block findTrackGrid $layer] getGridPatternX 0] 0]
set middle  [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set middle  [expr {$offset + round(double($middle - $offset) / $pitch) * $pitch}]
while {![clear_of $middle $straps]} {
  incr middle $pitch
}
set needed  [llength $pins]
set west {}
set east {}
for {set x [expr {$middle - $step}]} {[llength $west] < $half} {incr x -$step} {
  if {[clear_of $x $straps]} {
    set west [linsert $west 0 $x]
  }
}
for {set x [expr {$middle + $step}]} {[llength $east] < $needed - $half - 1} {incr x $step} {
  if {[clear_of $x $straps]} {
    lappend east $x
  }
}
set positions [concat $west [list $middle] $east]

set y [expr {$pin_length / 2}]
foreach pin $pins x $positions {
  place_pin -pin_name $pin -layer $pin_layer -location [list [expr {double($x) / $dbu}] $y] \
    -pin_size [list [expr {[$layer getWidth] / double($dbu)}] $pin_length]
}
puts [format "pins: %d on the south edge from %.3f to %.3f um, %s at %.3f um" \
  [llength $pins] [expr {double([lindex $positions 0]) / $dbu}] \
  [expr {double([lindex $positions end]) / $dbu}] $clock_pin [expr {double($middle) / $dbu}]]
