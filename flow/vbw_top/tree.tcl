# ----------------------------------------------------------------------------
# tree.tcl : procedures of the top clock-tree stage
# ----------------------------------------------------------------------------

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Constraints, stopping on a lookup that matches nothing
proc read_top_sdc {file} {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::lenient_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::lenient_COMMAND {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "SDC: COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {uplevel #0 [list read_sdc $file]} message]
  foreach command $commands {
    rename ::$command {}
    rename ::lenient_$command ::$command
  }
  if {$failed} { error $message }
}

# ----------------------------------------------------------------------------
# Trunk and H-tree buffers
# ----------------------------------------------------------------------------

# A buffer centred at x y (um) on the row there, fed from input_net. Its
# output net takes the given name.
proc tree_buffer {name x y input_net} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::trunk_buffer]
  set row    ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[to_um [$box yMin]] <= $y && $y < [to_um [$box yMax]]} { set row $candidate }
  }
  if {$row eq ""} { error "cts: no row at y $y for $name" }
  set site   [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set left   [expr {[to_dbu $x] - [$master getWidth] / 2}]
  set left   [expr {$origin + round(double($left - $origin) / $site) * $site}]

  set inst [odb::dbInst_create $block $master ${name}_buffer]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lappend ::tree_insts $inst
  lappend ::tree_nets $net
  return $inst
}

# Buffers from one tree buffer along a path of corners {x y} (um), in equal
# steps of at most trunk_segment, the last one on the last corner. Returns
# the last buffer.
proc tree_run {from prefix name corners} {
  set box    [$from getBBox]
  set points [list [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                         [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]]
  lappend points {*}$corners
  set length 0.0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  }
  set steps [expr {max(1, int(ceil($length / $::trunk_segment)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    lassign [path_point $points [expr {$length * $step / double($steps)}]] x y
    set label [expr {$step == $steps ? $name : "${prefix}_$step"}]
    set from  [tree_buffer $label $x $y [[$from findITerm Y] getNet]]
  }
  return $from
}

# The point at a distance along a path of corners
proc path_point {points distance} {
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    lassign $start x0 y0
    lassign $end   x1 y1
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $span + 1e-6 || $end eq [lindex $points end]} {
      set part [expr {$span > 0 ? min(1.0, $distance / $span) : 1.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $part}] [expr {$y0 + ($y1 - $y0) * $part}]]
    }
    set distance [expr {$distance - $span}]
  }
}

# Index of the slice column whose clock pin x (um) lies nearest to x
proc nearest_column {x column_x} {
  set nearest 0
  for {set column 1} {$column < [llength $column_x]} {incr column} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest])} {
      set nearest $column
    }
  }
  return $nearest
}

# A buffer that feeds one region of sinks from a column tap
proc add_region_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $::region_buffer] ${name}_buffer]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

# The scan flop whose output a lockup latch holds, through buffers and
# inverters that repair may have put on the chain
proc launching_flop {latch} {
  set net [[$latch findITerm D] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return $inst }
    if {![regexp {^(BUF|INV|HB)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  error "cts: no launching flop found for [$latch getName]"
}

# ----------------------------------------------------------------------------
# Gate clones
# ----------------------------------------------------------------------------

# Clock pins {iterm x y} (dbu) cut in halves across the longer side until
# each part holds at most count pins within span
proc sink_groups {sinks count span} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $count && $width <= $span && $height <= $span} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half   [expr {[llength $sinks] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [sink_groups [lrange $sorted $half end] $count $span]]
}

# One copy of a clock gate for each group of its registers, at the group's
# centre, sharing the original's clock, enable and test enable. Returns the
# copies, the original first.
proc clone_gate {gate master count span} {
  set block [ord::get_db_block]
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach pin [$gated getITerms] {
    if {[$pin isOutputSignal]} continue
    lassign [$pin getAvgXY] - x y
    lappend sinks [list $pin $x $y]
  }
  $gate swapMaster $master
  set copies {}
  set index 0
  foreach group [sink_groups $sinks $count [to_dbu $span]] {
    if {$index == 0} {
      set copy $gate
      set net  $gated
    } else {
      set copy [odb::dbInst_create $block $master [$gate getName]_$index]
      set net  [odb::dbNet_create $block [$gated getName]_$index]
      $net setSigType CLOCK
      foreach term {CLK ENA SE} {
        [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    lappend copies $copy
    incr index
  }
  return $copies
}

# ----------------------------------------------------------------------------
# Delay pads
# ----------------------------------------------------------------------------

# Puts count pad buffers between a pin and its net: behind a driver, or ahead
# of a load. The pads stand on the pin and are legalized later.
proc insert_pads {iterm count} {
  if {$count <= 0} return
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::pad_buffer]
  lassign [$iterm getAvgXY] - x y
  set net [$iterm getNet]
  $iterm disconnect
  set chain {}
  for {set step 0} {$step < $count} {incr step} {
    set index [incr ::pad_index]
    set inst [odb::dbInst_create $block $master clock_pad_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend chain $inst
  }
  set first_net [odb::dbNet_create $block clock_pad_net_[incr ::pad_index]]
  $first_net setSigType CLOCK
  if {[$iterm isOutputSignal]} {
    $iterm connect $first_net
    set previous $first_net
    foreach inst [lrange $chain 0 end-1] {
      [$inst findITerm A] connect $previous
      set previous [odb::dbNet_create $block clock_pad_net_[incr ::pad_index]]
      $previous setSigType CLOCK
      [$inst findITerm Y] connect $previous
    }
    [[lindex $chain end] findITerm A] connect $previous
    [[lindex $chain end] findITerm Y] connect $net
  } else {
    [[lindex $chain 0] findITerm A] connect $net
    set previous ""
    foreach inst $chain {
      if {$previous ne ""} {
        set link [odb::dbNet_create $block clock_pad_net_[incr ::pad_index]]
        $link setSigType CLOCK
        [$previous findITerm Y] connect $link
        [$inst findITerm A] connect $link
      }
      set previous $inst
    }
    [$previous findITerm Y] connect $first_net
    $iterm connect $first_net
  }
}

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------

# Early and late rise of the clock tree path at the slice clock pin, in ps,
# read from a slice view
proc view_tree_paths {file} {
  set text [read [set channel [open $file]]]
  close $channel
  if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $text found]} {
    error "cts: no clk pin in $file"
  }
  set clock_pin [string range $text [lindex $found 1] end]
  if {[regexp -indices {\n\s*pin\s*\(} $clock_pin next]} {
    set clock_pin [string range $clock_pin 0 [lindex $next 0]]
  }
  set values {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] \
      {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"}]
    if {![regexp $pattern $clock_pin -> value]} {
      error "cts: no ${side}_clock_tree_path rise for clk in $file"
    }
    lappend values $value
  }
  return $values
}

proc view_insertion {file} {
  return [mean [view_tree_paths $file]]
}

# Early and late rise latency of a pin at a corner, in ps
proc pin_latency {pin corner} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set found [::clock_arrival::edges $vertex rise $side]
    set time ""
    dict for {key value} $found {
      lassign $key clock scene edge
      if {$scene eq $corner && $edge eq "rise"} { set time [expr {$value * 1e12}] }
    }
    if {$time eq ""} { error "cts: no $side rise latency at [sta::get_full_name $pin] for $corner" }
    lappend times $time
  }
  return $times
}

proc mid_latency {pin corner} {
  lassign [pin_latency $pin $corner] early late
  return [expr {($early + $late) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

# Standard cells and their areas in um2, by instance name
proc standard_cells {} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    dict set cells [$inst getName] [expr {[$master getWidth] * [$master getHeight] / $scale}]
  }
  return $cells
}

proc added_cells {before after} {
  set count 0
  set area  0.0
  dict for {name cell_area} $after {
    if {[dict exists $before $name]} continue
    incr count
    set area [expr {$area + $cell_area}]
  }
  return [list $count $area]
}

proc total_area {cells} {
  return [tcl::mathop::+ 0.0 {*}[dict values $cells]]
}

# Worst slack and total negative slack at one corner, in ps
proc corner_slack {corner side} {
  set scene [sta::find_scene $corner]
  return [list [sta::format_time [sta::worst_slack_scene $scene $side] 1] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]]
}
