# ----------------------------------------------------------------------------
# floorplan_check.tcl : slice floorplan, scan and layer targets
# ----------------------------------------------------------------------------

# Holds a placed slice database and the flow settings to the designed
# floorplan and to full scan. Every failed item is printed, and the script
# ends with an error if any failed, or if an input is missing.

source $::env(LEVEL_DIR)/settings.tcl
set db_file $::env(CHECK_DB)
set cell_report $::env(STAGE_DIR)/reports/synth_cells.txt
foreach file [list $db_file $cell_report] {
  if {![file exists $file]} {
    error "missing input $file"
  }
}
read_db $db_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "pass $message"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

set cell_area ""
set file [open $cell_report]
foreach line [split [read $file] "\n"] {
  if {[regexp {^cell_area_um2\s+([0-9.]+)$} $line -> value]} {
    set cell_area $value
  }
}
close $file
if {$cell_area eq ""} {
  error "no cell_area_um2 line in $cell_report"
}

set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {($macro_area + $cell_area) / $core_area}]
set text [format "starting utilization %.4f (target %.2f +- %.2f)" $start $utilization $utilization_tol]
if {abs($start - $utilization) > $utilization_tol} {
  fail $text
} else {
  pass $text
}

# ----------------------------------------------------------------------------
# Macro arrangement
# ----------------------------------------------------------------------------

proc role {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128" && [string match *record_a* $name]} { return record_a }
  if {$master eq "fakeram_256x128" && [string match *record_b* $name]} { return record_b }
  if {$master eq "fakeram7_256x32"} { return tag }
  if {$master eq "fakeram_256x64"} { return north_row }
  return unknown
}

proc expect {ok message} {
  if {$ok} {
    pass $message
  } else {
    fail $message
  }
}

# The placement status and orientation of each macro by its role
set north_row {}
set roles {}
foreach inst $macros {
  set name   [$inst getName]
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  set role   [role $inst]
  dict incr roles $role
  switch $role {
    record_a {
      expect [expr {$orient eq "MY"}] "orientation of record A $name is $orient, designed MY"
      expect [expr {[$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]}] "record A flush with the core's southwest corner"
    }
    record_b {
      expect [expr {$orient eq "R0"}] "orientation of record B $name is $orient, designed R0"
      expect [expr {[$box xMax] == [$core xMax] && [$box yMin] == [$core yMin]}] "record B flush with the core's southeast corner"
    }
    tag {
      expect [expr {$orient eq "MY"}] "orientation of the tag macro $name is $orient, designed MY"
      expect [expr {[$box xMin] == [$core xMin] && [$box yMax] == [$core yMax]}] "tag macro flush with the core's northwest corner"
    }
    north_row {
      lappend north_row [list [$box xMin] $inst]
      expect [expr {[$box yMax] == [$core yMax]}] "row macro $name flush with the north edge"
    }
    default {
      fail "macro $name has no designed place"
    }
  }
}
foreach {role count} {record_a 1 record_b 1 tag 1 north_row 8} {
  expect [expr {[dict exists $roles $role] && [dict get $roles $role] == $count}] "$count macro(s) in the role $role"
}

# North row: pairs MY then R0 across a pin channel of 8 to 12 um, pairs back
# to back, and a pin channel after the tag macro. The channels are wider than
# the 8 um that the pins need because they take up the width that the top's
# spine asks of the slice outline.
set north_row [lmap entry [lsort -integer -index 0 $north_row] {lindex $entry 1}]
set previous_edge ""
foreach inst $north_row index [lsearch -all $north_row *] {
  set designed [expr {$index % 2 == 0 ? "MY" : "R0"}]
  expect [expr {[$inst getOrient] eq $designed}] "orientation of row macro [$inst getName] is [$inst getOrient], designed $designed"
  set box [$inst getBBox]
  if {$previous_edge ne ""} {
    set gap [um [expr {[$box xMin] - $previous_edge}]]
    if {$index % 2 == 1} {
      expect [expr {$gap >= 8.0 && $gap <= 12.0}] [format "pin channel %.3f um before [$inst getName]" $gap]
    } else {
      expect [expr {abs($gap) < 0.01}] [format "back-to-back gap %.3f um before [$inst getName]" $gap]
    }
  }
  set previous_edge [$box xMax]
}
foreach inst $macros {
  if {[role $inst] ne "tag"} continue
  set gap [um [expr {[[[lindex $north_row 0] getBBox] xMin] - [[$inst getBBox] xMax]}]]
  expect [expr {$gap >= 8.0 && $gap <= 12.0}] [format "pin channel %.3f um after the tag macro" $gap]
}

# ----------------------------------------------------------------------------
# Halos and pin channels
# ----------------------------------------------------------------------------

# No standard cell within the halo of a macro, nor in a channel between
# facing macro edges
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set row_y [[[lindex $north_row 0] getBBox] yMin]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list "blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
expect [expr {[llength [$block getBlockages]] == [expr {[llength $north_row] / 2 + 1}]}] \
  "[llength [$block getBlockages]] placement blockages over the pin channels"

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      if {$intruders < 10} {
        puts "  [$inst getName] lies in the keep-out of $name"
      }
      incr intruders
    }
  }
}
expect [expr {$intruders == 0}] "$intruders cells in macro halos or pin channels"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set top_layer [$tech findLayer $max_route_layer]
set signal_x {}
set clock_x ""
set off_south 0
set off_layer 0
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$type in {POWER GROUND}} {
        if {[$layer getName] ne $top_supply_layer} {
          incr off_layer
        }
        continue
      }
      if {[$box yMin] != [$die yMin]} {
        incr off_south
        puts "  pin [$bterm getName] is not on the south edge"
      }
      if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
        fail "pin [$bterm getName] on [$layer getName], above $max_route_layer"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend signal_x $x
      if {[$bterm getSigType] eq "CLOCK" || [$bterm getName] eq "clk"} {
        set clock_x $x
      }
    }
  }
}
expect [expr {$off_south == 0}] "$off_south signal pins off the south edge"
expect [expr {$off_layer == 0}] "$off_layer supply pin shapes off $top_supply_layer"
set signal_x [lsort -integer $signal_x]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set span_middle [expr {([lindex $signal_x 0] + [lindex $signal_x end]) / 2.0}]
expect [expr {abs($span_middle - $middle) < 2.0 * $dbu}] [format "pin row centred (%.3f um off)" [um [expr {$span_middle - $middle}]]]
set clock_index [lsearch -exact $signal_x $clock_x]
set half [expr {([llength $signal_x] - 1) / 2}]
expect [expr {$clock_x ne "" && abs($clock_index - $half) <= 1}] "clock pin in the middle of the pin row (index $clock_index of [llength $signal_x])"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

expect [expr {$max_route_layer eq "M6" && $top_supply_layer eq "M6" && $min_route_layer eq "M2"}] \
  "settings route on $min_route_layer to $max_route_layer, supply pins on $top_supply_layer"
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getTopLayer]
      } elseif {[$box isVia]} {
        set layer [[$box getBlockVia] getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
        incr high
      }
    }
  }
}
expect [expr {$high == 0}] "$high supply shapes above $max_route_layer"
set max_level [$block getMaxRoutingLayer]
expect [expr {$max_level > 0 && $max_level <= [$top_layer getRoutingLevel]}] \
  "database routes up to routing level $max_level"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    incr plain
    puts "  [$inst getName] ($master) is not a scan flop"
  }
}
expect [expr {[llength $flops] > 0 && $plain == 0}] "[llength $flops] scan flops, $plain other sequential cells"

# Follow a net forward through buffers to the scan flop inputs or ports it
# reaches
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[net_loads [$output getNet]]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

# Scan enable reaches every scan flop
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set enabled 0
foreach load [net_loads $enable_net] {
  if {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SE" &&
      [string match SDFH* [[[$load getInst] getMaster] getName]]} {
    incr enabled
  }
}
expect [expr {$enabled == [llength $flops]}] "scan enable reaches $enabled of [llength $flops] scan flops"

# The clock port behind a flop, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$gate findITerm A] getNet]
    } else {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Chains, when stitched: from each scan input through SI and QN to its output
set stitched 1
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    set stitched 0
    break
  }
}
if {!$stitched} {
  puts "note: chains are not stitched in this database"
} else {
  set visited 0
  foreach chain $scan_chains {
    lassign $chain in out clock
    set net [[$block findBTerm $in] getNet]
    set length 0
    set end ""
    set last ""
    set roots {}
    while {$end eq ""} {
      set next ""
      foreach load [net_loads $net] {
        if {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
          set next [$load getInst]
        } elseif {[string match *BTerm* $load] && [$load getName] eq $out} {
          set end $out
        }
      }
      if {$end ne ""} break
      if {$next eq "" || $length > [llength $flops]} {
        set end broken
        break
      }
      incr length
      set last $next
      dict set roots [clock_root $next] 1
      set net [[$next findITerm QN] getNet]
    }
    incr visited $length
    expect [expr {$end eq $out}] "chain $in to $out has $length flops"
    expect [expr {[llength [dict keys $roots]] == 1 && [dict keys $roots] ne ""}] \
      "chain $in is clocked from [join [dict keys $roots] {, }] only"
    if {$last ne ""} {
      expect [expr {![string match $sync_first_stage [$last getName]]}] "chain $in does not end on a synchronizer's first stage"
    }
  }
  expect [expr {$visited == [llength $flops]}] "chains hold $visited of [llength $flops] scan flops"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  error "$failures floorplan or scan items failed"
}
puts "floorplan and scan check passed"
