# ----------------------------------------------------------------------------
# eco_repair.tcl : kit-update swap and repair on a frozen database
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source [file dirname [info script]]/banned.tcl
set eco_kit $::env(ECO_KIT)
set reports $stage_dir/reports

# The frozen database is linked into the stage folder as 7_0_frozen.odb
open_stage_corners 7_0_frozen
set block [ord::get_db_block]

# A level may set its own repair settings in repair.tcl beside its settings,
# as for the repair after routing, and add its own figures in eco/DESIGN.tcl
set repair_hold_margin_ps 4
if {[file exists $::env(LEVEL_DIR)/repair.tcl]} {
  source $::env(LEVEL_DIR)/repair.tcl
}
if {[file exists [file dirname [info script]]/$design.tcl]} {
  source [file dirname [info script]]/$design.tcl
}

# ----------------------------------------------------------------------------
# Banned masters
# ----------------------------------------------------------------------------

set banned [read_banned $eco_kit/banned.txt]
set barred {}
dict for {master row} $banned {
  if {[get_lib_cells -quiet $master] ne ""} {
    lappend barred $master
  }
}
set_dont_use $barred
set banned_before [write_banned_report $reports/7_1_banned_before.txt [banned_instances $block $banned]]

# ----------------------------------------------------------------------------
# Constraints and the updated wire capacitance
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
source $eco_kit/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

proc eco_summary {file label} {
  set out [open $file a]
  foreach corner $::timing_corners {
    set scene [sta::find_scene $corner]
    puts $out [format "%-12s %-3s setup_wns_ps %8s  setup_tns_ps %10s  hold_wns_ps %8s" $label $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1]]
  }
  set clock_slew 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
  }
  puts $out [format "%-12s     clock_pin_slew_ps %8.1f" $label $clock_slew]

  # The slew slack comes in the session's unit, ps
  with_case_lifted $::scan_enable_port {
    puts $out [format "%-12s     slew_violations %6d  worst_slew_slack_ps %8.1f  cap_violations %6d" $label \
      [sta::max_slew_violation_count] [sta::max_slew_check_slack] \
      [sta::max_capacitance_violation_count]]
  }
  if {[info procs eco_level_summary] ne ""} {
    eco_level_summary $out $label
  }
  close $out
}

# ----------------------------------------------------------------------------
# Frozen wires extracted with the updated rules
# ----------------------------------------------------------------------------

# The wires were extracted in a session of their own (flow/checks/extract.tcl),
# because extract_parasitics reorders the wires of the database that it reads
# and drops the router's patches, and only the changed nets are routed again
foreach corner $timing_corners {
  read_spef -corner $corner $stage_dir/7_1_frozen.spef
}
file delete -force $reports/7_1_timing.txt
eco_summary $reports/7_1_timing.txt frozen

# ----------------------------------------------------------------------------
# Placement before the change
# ----------------------------------------------------------------------------

# Fill is taken out so that new and grown cells find room. It is placed
# again by the finish stage.
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Swap of banned instances
# ----------------------------------------------------------------------------

# An SLVT flop, latch or clock gate takes its LVT twin, which has the same
# size and pins, so it stays where it is. An xp33 cell takes the smallest
# permitted drive of its function in the same flavour, which is wider and is
# legalized below. The eighteen functions drawn only at xp33 have no such
# cell, and the stage stops on them.
proc permitted {name} {
  if {[dict exists $::banned $name]} {
    return 0
  }
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc xp33_replacement {master} {
  if {![regexp {^(.*)xp33_ASAP7_75t_([A-Z]+)$} [$master getName] -> function flavour]} {
    return NULL
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  set pins [lsort $pins]
  set best NULL
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${function}x\[0-9p\]+_ASAP7_75t_${flavour}\$" $name]} continue
      if {![permitted $name]} continue
      set candidate_pins {}
      foreach mterm [$candidate getMTerms] {
        lappend candidate_pins [$mterm getName]
      }
      if {[lsort $candidate_pins] ne $pins} continue
      if {$best eq "NULL" || [$candidate getWidth] < [$best getWidth]} {
        set best $candidate
      }
    }
  }
  return $best
}

set db [ord::get_db]
set swapped 0
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $banned $name]} continue
  lassign [dict get $banned $name] reason twin
  if {$twin ne "-"} {
    $inst swapMaster [$db findMaster $twin]
    incr swapped
    continue
  }
  set replacement [xp33_replacement $master]
  if {$replacement eq "NULL"} {
    error "no permitted cell replaces [$inst getName] ($name)"
  }
  $inst swapMaster $replacement
  incr replaced
}
eco_summary $reports/7_1_timing.txt swapped

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The LVT twin of a clock gate drives its flops more slowly. As in the route
# repair, a gate whose flops read over 65 ps of clock slew at SS takes the
# strongest gate of the same pins that the update permits.
set clock_slew_target_ps 65.0
set strong_gate [$db findMaster ICGx8DC_ASAP7_75t_L]
set upsized {}
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_target_ps} continue
  set net    [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  if {$driver eq ""} continue
  set inst [[sta::sta_to_db_pin $driver] getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[$inst getMaster] eq $strong_gate} continue
  if {[dict exists $upsized [$inst getName]]} continue
  dict set upsized [$inst getName] $slew
  $inst swapMaster $strong_gate
}
set out [open $reports/7_1_gates.txt w]
dict for {name slew} $upsized {
  puts $out [format "%-64s %8.1f" $name $slew]
}
close $out
eco_summary $reports/7_1_timing.txt gates

# ----------------------------------------------------------------------------
# Slew, setup and hold under the updated capacitance
# ----------------------------------------------------------------------------

# As in the route repair, slew is repaired twice with the scan enable free:
# once on the extracted wires, then on placement estimates with a wider margin
# for the nets that the first pass created. Buffers are never removed,
# because a removed cell is a frozen cell that left its place.
with_case_lifted $scan_enable_port {
  repair_design -slew_margin 10 -cap_margin 10
}
estimate_parasitics -placement
with_case_lifted $scan_enable_port {
  repair_design -slew_margin 25 -cap_margin 25
}
foreach corner $timing_corners {
  read_spef -corner $corner $stage_dir/7_1_frozen.spef
}
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp -skip_buffer_removal
with_case_lifted $scan_enable_port {
  repair_timing -hold -hold_margin $repair_hold_margin_ps -skip_buffer_removal
}

# ----------------------------------------------------------------------------
# Legalization of new and changed cells
# ----------------------------------------------------------------------------

# Every cell whose master is unchanged, and every LVT twin, is locked while
# the placer runs, so that only new, resized and replaced cells can move. An
# unlocked twin was seen to step aside for a grown neighbour.
proc twin_of {old_master master} {
  if {![dict exists $::banned $old_master]} {
    return 0
  }
  return [expr {[lindex [dict get $::banned $old_master] 1] eq $master}]
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} continue
  set old_master [lindex [dict get $placed $name] 2]
  set master [[$inst getMaster] getName]
  if {$old_master ne $master && ![twin_of $old_master $master]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/7_1_placement.txt

# ----------------------------------------------------------------------------
# Changes against the frozen placement
# ----------------------------------------------------------------------------

# A frozen cell may move only if its master changed to other than its twin
set counts [dict create twins 0 replaced 0 resized 0 inserted 0 removed 0 moved_changed 0 moved_unchanged 0]
set moved_cells {}
set touched {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set now    [list {*}[$inst getLocation] $master]
  if {![dict exists $placed $name]} {
    dict incr counts inserted
  } else {
    set before [dict get $placed $name]
    set old_master [lindex $before 2]
    set moved [expr {[lrange $before 0 1] ne [lrange $now 0 1]}]
    if {$old_master eq $master || [twin_of $old_master $master]} {
      if {$old_master ne $master} {
        dict incr counts twins
      }
      if {$moved} {
        dict incr counts moved_unchanged
        puts "moved in place of a swap or no change: $name"
      }
      # A twin has the footprint and pins of its banned cell, so its wires stay
      continue
    } else {
      dict incr counts [expr {[dict exists $banned $old_master] ? "replaced" : "resized"}]
      if {$moved} {
        dict incr counts moved_changed
        lappend moved_cells $name
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set present {}
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
}
dict for {name row} $placed {
  if {![dict exists $present $name]} {
    dict incr counts removed
    puts "removed: $name"
  }
}

# Resized and replaced cells that moved, for the [frozen] table of the
# level's sign-off configuration. Sign-off fails a listed name that did not
# change, so new cells and cells resized in place are left out.
set out [open $stage_dir/frozen_except.toml w]
puts $out "\[frozen\]"
puts $out "except = \["
foreach name [lsort $moved_cells] {
  puts $out "  '$name',"
}
puts $out "\]"
close $out

global_route -end_incremental

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

eco_summary $reports/7_1_timing.txt repaired
set banned_after [write_banned_report $reports/7_1_banned_after.txt [banned_instances $block $banned]]
set out [open $reports/7_1_eco.txt w]
puts $out [format "%-28s %8d" "banned before"            $banned_before]
puts $out [format "%-28s %8d" "banned after"             $banned_after]
puts $out [format "%-28s %8d" "swapped to LVT twin"      [dict get $counts twins]]
puts $out [format "%-28s %8d" "banned, other cell"       [dict get $counts replaced]]
puts $out [format "%-28s %8d" "resized by repair"        [dict get $counts resized]]
puts $out [format "%-28s %8d" "inserted by repair"       [dict get $counts inserted]]
puts $out [format "%-28s %8d" "removed"                  [dict get $counts removed]]
puts $out [format "%-28s %8d" "moved, changed"           [dict get $counts moved_changed]]
puts $out [format "%-28s %8d" "moved, unchanged or twin" [dict get $counts moved_unchanged]]
puts $out [format "%-28s %8d" "nets of changed cells"    [dict size $touched]]
close $out
puts [exec cat $reports/7_1_eco.txt]
puts [exec cat $reports/7_1_timing.txt]

if {$banned_after > 0 || [dict get $counts removed] > 0 || [dict get $counts moved_unchanged] > 0} {
  save_stage 7_1_eco_repair_failed
  error "the ECO left banned, removed or displaced frozen cells, see $reports/7_1_eco.txt"
}

# ----------------------------------------------------------------------------
# Wires removed for the detailed route
# ----------------------------------------------------------------------------

# Only the nets of new, resized and replaced cells lose their wires. Every
# other net keeps its frozen wires, which the route stage leaves as they are.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
save_stage 7_1_eco_repair
