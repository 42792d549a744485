# ----------------------------------------------------------------------------
# common.tcl : OpenROAD session setup shared by the stages
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/kit.tcl
source $::env(LEVEL_DIR)/settings.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports
set_thread_count $::env(THREADS)

# Session start
proc read_libraries {{corner SS}} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  foreach lib [kit_liberty $corner] {
    read_liberty $lib
  }
}

proc open_stage {name {corner SS}} {
  read_libraries $corner
  read_db $::stage_dir/$name.odb
  set_dont_use $::dont_use
}

proc save_stage {name} {
  write_db $::stage_dir/$name.odb
}

# Constraints. A command that matches nothing only warns in OpenSTA, so the
# output is searched and any such warning stops the stage.
proc read_constraints {file} {
  tee -variable messages [list read_sdc $file]
  foreach line [split $messages "\n"] {
    if {[regexp {STA-[0-9]+.*not found} $line]} {
      error "constraint matches nothing: $line"
    }
  }
}

# The functional constraints hold the scan enable, and buffer_ports and
# repair_design skip a net under case analysis, which would leave every SE
# pin on the port. The case is lifted for electrical work only.
proc with_case_lifted {ports body} {
  set held {}
  foreach port [get_ports $ports] {
    lappend held $port [sta::pin_case_logic_value [sta::get_port_pin $port]]
    unset_case_analysis $port
  }
  uplevel 1 $body
  foreach {port value} $held {
    set_case_analysis $value $port
  }
}

proc set_parasitic_rc {} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
}

# Every endpoint must be timed
proc check_constrained {report} {
  tee -variable messages {check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops}
  set out [open $report w]
  puts $out $messages
  close $out
  if {[string trim $messages] ne ""} {
    error "check_setup found problems, see $report"
  }
}

proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {![check_power_grid -net [$net getName] -floorplanning]} {
      error "the grid of [$net getName] does not reach every supply pin"
    }
  }
}

# Macros inside the core, on the manufacturing grid, fixed, and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        puts "macro $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults > 0} {
    error "$faults illegal macro placements"
  }
}

# Standard cells by threshold voltage, taps and ties included
proc vt_shares {file} {
  set counts {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> suffix
    dict incr counts $suffix
    incr total
  }
  set out [open $file w]
  dict for {suffix count} $counts {
    puts $out [format "%-4s %8d %6.3f" $suffix $count [expr {double($count) / $total}]]
  }
  close $out
}

proc timing_summary {file} {
  set out [open $file w]
  puts $out [format "%-8s %s" wns_ps  [sta::format_time [sta::worst_slack_cmd max] 1]]
  puts $out [format "%-8s %s" tns_ps  [sta::format_time [sta::total_negative_slack_cmd max] 1]]
  puts $out [format "%-8s %s" hold_ps [sta::format_time [sta::worst_slack_cmd min] 1]]
  close $out
}
