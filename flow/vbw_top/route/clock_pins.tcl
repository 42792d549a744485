# ----------------------------------------------------------------------------
# clock_pins.tcl : slice clock pin nets on the clock layers
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
open_stage 5_1_grt
set reports $stage_dir/reports
set block   [ord::get_db_block]

# The global router gives the nets from the column buffers to the slice pins
# the signal layers, as it does with leaf clock nets, although the tree was
# built and balanced on M6 wire. A 30 um branch to a pin on M3 has about
# 950 ohm, against 576 ohm on M5, and clocks its slice's flops several ps
# late. Each net that reaches a slice clock pin is therefore guided on the
# top two layers, where the trunk's wide rule applies.
set pin_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pin_nets [$net getName] $net
    }
  }
}
if {![dict size $pin_nets]} {
  error "clock pins: no net reaches a slice clock pin"
}

# The guides are drawn again here, since the router reroutes nothing
# incrementally in a session that did not route. Each pin keeps a via stack
# from its pin layer to the top layer, and a guide on the top layer runs from
# the driver's row to each slice pin's row. The top layer's power straps
# stand in pairs every 5.4 um, and a pair lies over three of the four column
# buffers' x, where the router left one-gcell guides for M5. So the top
# layer's guide is widened by jog_um each side, and the layer below gets the
# same width at the driver's row and at each pin's row, for the jogs to a
# free track. A pin's stack also reaches one gcell toward the driver, since
# the slice's own obstruction covers the layers above its pin inside it.
set jog_um 3.0
set tech      [ord::get_db_tech]
set top_layer [$tech findLayer $max_route_layer]
set top_level [$top_layer getRoutingLevel]
proc routing_layer {level} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] == $level} { return $layer }
  }
  error "clock pins: no routing layer at level $level"
}
if {[$top_layer getDirection] ne "VERTICAL"} {
  error "clock pins: $max_route_layer is not vertical"
}
set cross_layer [routing_layer [expr {$top_level - 1}]]
set dbu         [$block getDbUnitsPerMicron]

proc guide_box {x0 y0 x1 y1} {
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  return $box
}

dict for {name net} $pin_nets {
  set driver_box {}
  set pin_guides {}
  foreach guide [$net getGuides] {
    if {![$guide isConnectedToTerm]} continue
    set box   [$guide getBox]
    set level [[$guide getLayer] getRoutingLevel]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $level]
    if {$level == 1} {
      set driver_box $entry
    } else {
      lappend pin_guides $entry
    }
  }
  if {$driver_box eq {}} {
    error "clock pins: net $name has no guide at its driver"
  }

  # A pin's guide can run along the wire, so it is cut to the gcell that
  # holds the pin
  lassign $driver_box dx0 dy0 dx1 dy1
  set gcell [expr {$dx1 - $dx0}]
  set jog   [expr {int(ceil($jog_um * $dbu / $gcell)) * $gcell}]
  set pin_boxes {}
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] - pin_x pin_y
    set found 0
    foreach entry $pin_guides {
      lassign $entry x0 y0 x1 y1 level
      if {$pin_x < $x0 || $pin_x > $x1 || $pin_y < $y0 || $pin_y > $y1} continue
      set cell_x [expr {$x0 + int(($pin_x - $x0) / $gcell) * $gcell}]
      set cell_y [expr {$y0 + int(($pin_y - $y0) / $gcell) * $gcell}]
      if {$cell_y > $dy0} {
        lappend pin_boxes [list $cell_x [expr {$cell_y - $gcell}] [expr {$cell_x + $gcell}] [expr {$cell_y + $gcell}] $level]
      } else {
        lappend pin_boxes [list $cell_x $cell_y [expr {$cell_x + $gcell}] [expr {$cell_y + 2 * $gcell}] $level]
      }
      set found 1
      break
    }
    if {!$found} {
      error "clock pins: no guide of net $name holds the pin of [[$iterm getInst] getName]"
    }
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }

  foreach entry [concat [list $driver_box] $pin_boxes] {
    lassign $entry x0 y0 x1 y1 level
    for {set step $level} {$step < $top_level} {incr step} {
      set guide [odb::dbGuide_create $net [routing_layer $step] [routing_layer [expr {$step + 1}]] \
        [guide_box $x0 $y0 $x1 $y1] 0]
      $guide setIsConnectedToTerm [expr {$step == $level}]
    }
    odb::dbGuide_create $net $top_layer $cross_layer [guide_box $x0 $y0 $x1 $y1] 0
    odb::dbGuide_create $net $cross_layer $cross_layer \
      [guide_box [expr {$x0 - $jog}] $y0 [expr {$x1 + $jog}] $y1] 0
  }
  foreach entry $pin_boxes {
    lassign $entry px0 py0 px1 py1
    odb::dbGuide_create $net $top_layer $top_layer \
      [guide_box [expr {min($dx0, $px0) - $jog}] [expr {min($dy0, $py0)}] \
                     [expr {max($dx1, $px1) + $jog}] [expr {max($dy1, $py1)}]] 0
  }
}

# Guides by layer, and a stop if any net kept a long guide below the clock
# layers. Guides on lower layers remain only at the pins.
set lowest [[[ord::get_db_tech] findLayer $min_clock_layer] getRoutingLevel]
set rows   {}
set faults 0
dict for {name net} $pin_nets {
  set lengths {}
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box   [$guide getBox]
    set span  [expr {max([$box dx], [$box dy]) / double($dbu)}]
    set name_of_layer [$layer getName]
    if {![dict exists $lengths $name_of_layer] || [dict get $lengths $name_of_layer] < $span} {
      dict set lengths $name_of_layer $span
    }
    if {[$layer getRoutingLevel] < $lowest && $span > 5.0} {
      incr faults
    }
  }
  set text {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend text [format "%s %.1f" $layer [dict get $lengths $layer]]
  }
  lappend rows [format "%-24s longest guide by layer, um: %s" $name [join $text ", "]]
}
set out [open $reports/5_1_clock_pins.txt w]
puts $out [join $rows "\n"]
close $out
puts [exec cat $reports/5_1_clock_pins.txt]
if {$faults} {
  error "clock pins: $faults guides longer than 5 um below $min_clock_layer"
}

save_stage 5_1_grt
