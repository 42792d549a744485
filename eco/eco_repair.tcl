# ----------------------------------------------------------------------------
# eco_repair.tcl : kit-update swap and repair on a frozen database
# ----------------------------------------------------------------------------

# Round 1 starts from the frozen database: it swaps the banned instances and
# repairs on the frozen wires. Round 2 starts from round 1's routed database
# and repairs again on its extracted wires, since round 1 judged the nets that
# it created on placement estimates (eco_slice_01: setup -37.9 ps behind its
# own buffers). Each round compares the result with the frozen placement.

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source [file dirname [info script]]/banned.tcl
source [file dirname [info script]]/vt.tcl
set eco_kit $::env(ECO_KIT)
set reports $stage_dir/reports
set round   [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
switch -- $round {
  1 { set start 7_0_frozen;    set step 7_1; set spef $stage_dir/7_1_frozen.spef }
  2 { set start 7_2_eco_route; set step 7_3; set spef $stage_dir/7_3_routed.spef }
  default { error "ECO_ROUND must be 1 or 2, not $round" }
}
set frozen_cells $stage_dir/7_0_frozen_cells.txt

# The frozen database is linked into the stage folder as 7_0_frozen.odb
open_stage_corners $start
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
set banned_before [write_banned_report $reports/${step}_banned_before.txt [banned_instances $block $banned]]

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
  read_spef -corner $corner $spef
}
set timing_report $reports/${step}_timing.txt
file delete -force $timing_report
eco_summary $timing_report [expr {$round == 1 ? "frozen" : "round1"}]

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

# Round 1 keeps the frozen placement for the later round, which judges its
# changes against the frozen database as sign-off's frozen check does
if {$round == 1} {
  set out [open $frozen_cells w]
  # Names hold brackets and backslashes, so each line is a Tcl list
  dict for {name row} $placed {
    puts $out [list $name {*}$row]
  }
  close $out
  set frozen $placed
} else {
  set frozen {}
  set in [open $frozen_cells]
  while {[gets $in line] >= 0} {
    if {[llength $line] != 4} {
      error "unparsed line in $frozen_cells: $line"
    }
    dict set frozen [lindex $line 0] [lrange $line 1 3]
  }
  close $in
  if {[dict size $frozen] == 0} {
    error "$frozen_cells lists no cell"
  }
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
eco_summary $timing_report swapped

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
set out [open $reports/${step}_gates.txt w]
dict for {name slew} $upsized {
  puts $out [format "%-64s %8.1f" $name $slew]
}
close $out
eco_summary $timing_report gates

# ----------------------------------------------------------------------------
# Slew, setup and hold under the updated capacitance
# ----------------------------------------------------------------------------

# A load that is still over its slew limit on the extracted wires after the
# first repair, and whose driver stands at least 60 um away, gets a repeater
# at the middle of the two, as in the frozen top's slew stage
# (flow/scripts/route_slew.tcl). repair_design left four such loads of the
# top's channel wires in round 1 (eco_top_02), and they failed sign-off.
# The input port that drives a net, or NULL. A top's port-driven wire missed
# the slew limit in eco_top_03: the clk_fabric root buffer's input read
# 331.8 ps against 320 under the updated capacitance.
proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc eco_repeaters {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach 60.0
  with_case_lifted $::scan_enable_port {
    tee -variable electrical {report_check_types -max_slew -violators}
  }
  set late_loads {}
  foreach line [split $electrical "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    # A clock net takes a repeater only where an input port drives it, ahead
    # of its tree's root, so that every sink of the clock gets the same delay
    set type [$net getSigType]
    if {$type eq "CLOCK" && [input_port_of $net] eq "NULL"} continue
    if {$type ni {SIGNAL CLOCK}} continue
    dict lappend late_loads [$net getName] [list $iterm $slew]
  }
  set rows {}
  set index 0
  dict for {net_name loads} $late_loads {
    set net    [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] driver_x driver_y
    } else {
      set port [input_port_of $net]
      if {$port eq "NULL"} continue
      set box [$port getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set pins {}
    set far 0
    foreach load $loads {
      lassign $load iterm slew
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance < $reach * $dbu} continue
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$distance > $far} {
        set far $distance
        set far_x $x
        set far_y $y
      }
    }
    # Late loads that all lie near their driver share a repeater at their
    # centre instead. repair_design left such a net of the mended slice, a
    # BUFx24 with 87 loads, at 344 ps against 320 at FF (make_signoff_07).
    set near [expr {$pins eq {}}]
    if {$near} {
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        set iterm [lindex $load 0]
        lassign [[$iterm getInst] getLocation] x y
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / double([llength $loads]) / $dbu}]
      set y [expr {$sum_y / double([llength $loads]) / $dbu}]
    } else {
      set x [expr {($driver_x + $far_x) / 2.0 / $dbu}]
      set y [expr {($driver_y + $far_y) / 2.0 / $dbu}]
    }
    incr index
    set name eco${::round}_repeater_$index
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net_name -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name eco${::round}_repeater_net_$index
    lappend rows [format "%-28s %-40s %6.1f um %3d loads  at %.1f %.1f%s" $name $net_name \
      [expr {$far / double($dbu)}] [llength $pins] $x $y [expr {$near ? ", near loads at their centre" : ""}]]
  }
  set out [open $::reports/${::step}_repeaters.txt w]
  puts $out [join $rows "\n"]
  close $out
  puts "eco repeaters: $index inserted for [dict size $late_loads] nets over their slew limit"
}

# A combinational cell on a path under the setup target takes its SLVT
# twin, which keeps footprint, pins and wires, so the extracted parasitics stay
# true and no net is routed again, as in the frozen flow's threshold-voltage
# ECO (flow/scripts/route_eco.tcl). A swap that leaves the cell's hold slack
# under the hold target at FF is taken back. Round 2 repairs setup so, since
# repair_timing judges every net that it touches on placement estimates: in a
# trial of round 2 with repair_timing, the slice read +5.9 ps after the repair
# and -29.7 ps once routed, on a buffer of fanout 24 whose net the estimate
# put at a fraction of its routed 20.9 fF. The swaps (eco/vt.tcl) go through
# the database, and the session then lacks the parasitics of the swapped
# cells' nets until the SPEF is read again (eco_slice_02: -870.3 ps WNS right
# after the swaps, +5.7 ps once read again), so the hold guard of each swap
# judges on incomplete parasitics. Hold is repaired afterwards on the wires
# read again.
if {$round == 2} {
  eco_vt_swaps first
  eco_summary $timing_report vt_swapped
}

# As in the route repair, slew is repaired twice with the scan enable free:
# once on the extracted wires, then on placement estimates with a wider margin
# for the nets that the first pass created. Buffers are never removed,
# because a removed cell is a frozen cell that left its place.
with_case_lifted $scan_enable_port {
  repair_design -slew_margin 10 -cap_margin 10
}
eco_repeaters
estimate_parasitics -placement
with_case_lifted $scan_enable_port {
  repair_design -slew_margin 25 -cap_margin 25
}
foreach corner $timing_corners {
  read_spef -corner $corner $spef
}
if {$round == 1} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp -skip_buffer_removal
} else {
  eco_vt_swaps after_slew
}
with_case_lifted $scan_enable_port {
  repair_timing -hold -hold_margin $repair_hold_margin_ps -skip_buffer_removal
}

# ----------------------------------------------------------------------------
# Legalization of new and changed cells
# ----------------------------------------------------------------------------

# Every cell whose master is unchanged, every LVT twin and every cell that took
# another threshold voltage is locked while the placer runs, so that only new,
# resized and replaced cells can move. An
# unlocked twin was seen to step aside for a grown neighbour.
proc twin_of {old_master master} {
  if {![dict exists $::banned $old_master]} {
    return 0
  }
  return [expr {[lindex [dict get $::banned $old_master] 1] eq $master}]
}

# Another threshold voltage of the same cell has its footprint and pins, and
# keeps its place and wires like a twin
proc same_footprint {old_master master} {
  if {$old_master eq $master} {
    return 1
  }
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $old_master -> old_stem] ||
      ![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> stem] || $old_stem ne $stem} {
    return 0
  }
  set a [[ord::get_db] findMaster $old_master]
  set b [[ord::get_db] findMaster $master]
  return [expr {$a ne "NULL" && $b ne "NULL" && [$a getWidth] == [$b getWidth] && [$a getHeight] == [$b getHeight]}]
}

proc keeps_wires {old_master master} {
  return [expr {[twin_of $old_master $master] || [same_footprint $old_master $master]}]
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} continue
  set old_master [lindex [dict get $placed $name] 2]
  set master [[$inst getMaster] getName]
  if {![keeps_wires $old_master $master]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/${step}_placement.txt

set out [open $reports/${step}_vt_swaps.txt w]
dict for {name data} $vt_swapped {
  puts $out [format "%-60s %-28s %-28s %s" $name {*}$data]
}
close $out

# ----------------------------------------------------------------------------
# Changes against the frozen placement
# ----------------------------------------------------------------------------

# The counts and the moved cells are taken against the frozen database, so
# that round 2 reports both rounds. A frozen cell may move only if its master
# changed to other than its twin or another threshold voltage of its cell. The nets that lose their wires are those of
# cells that this round inserted or changed.
set counts [dict create twins 0 vt_swaps 0 replaced 0 resized 0 inserted 0 removed 0 moved_changed 0 moved_unchanged 0 \
  round_inserted 0 round_changed 0]
set moved_cells {}
set touched {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set now    [list {*}[$inst getLocation] $master]

  if {![dict exists $frozen $name]} {
    dict incr counts inserted
  } else {
    set before [dict get $frozen $name]
    set old_master [lindex $before 2]
    set moved [expr {[lrange $before 0 1] ne [lrange $now 0 1]}]
    if {[keeps_wires $old_master $master]} {
      if {[twin_of $old_master $master]} {
        dict incr counts twins
      } elseif {$old_master ne $master} {
        dict incr counts vt_swaps
      }
      if {$moved} {
        dict incr counts moved_unchanged
        puts "moved in place of a swap or no change: $name"
      }
    } else {
      dict incr counts [expr {[dict exists $banned $old_master] ? "replaced" : "resized"}]
      if {$moved} {
        dict incr counts moved_changed
        lappend moved_cells $name
      }
    }
  }

  # A twin has the footprint and pins of its banned cell, and another
  # threshold voltage those of its cell, so their wires stay
  if {![dict exists $placed $name]} {
    dict incr counts round_inserted
  } else {
    set old_master [lindex [dict get $placed $name] 2]
    if {[keeps_wires $old_master $master]} continue
    dict incr counts round_changed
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
dict for {name row} $frozen {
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

eco_summary $timing_report repaired
set banned_after [write_banned_report $reports/${step}_banned_after.txt [banned_instances $block $banned]]
set out [open $reports/${step}_eco.txt w]
puts $out "round $round, counts against the frozen database"
puts $out [format "%-28s %8d" "banned before"            $banned_before]
puts $out [format "%-28s %8d" "banned after"             $banned_after]
puts $out [format "%-28s %8d" "swapped to LVT twin"      [dict get $counts twins]]
puts $out [format "%-28s %8d" "banned, other cell"       [dict get $counts replaced]]
puts $out [format "%-28s %8d" "threshold voltage swapped" [dict get $counts vt_swaps]]
puts $out [format "%-28s %8d" "resized by repair"        [dict get $counts resized]]
puts $out [format "%-28s %8d" "inserted by repair"       [dict get $counts inserted]]
puts $out [format "%-28s %8d" "removed"                  [dict get $counts removed]]
puts $out [format "%-28s %8d" "moved, changed"           [dict get $counts moved_changed]]
puts $out [format "%-28s %8d" "moved, unchanged or twin" [dict get $counts moved_unchanged]]
puts $out [format "%-28s %8d" "inserted in this round"   [dict get $counts round_inserted]]
puts $out [format "%-28s %8d" "changed in this round"    [dict get $counts round_changed]]
puts $out [format "%-28s %8d" "nets rerouted this round" [dict size $touched]]
close $out
puts [exec cat $reports/${step}_eco.txt]
puts [exec cat $timing_report]

if {$banned_after > 0 || [dict get $counts removed] > 0 || [dict get $counts moved_unchanged] > 0} {
  save_stage ${step}_eco_repair_failed
  error "the ECO left banned, removed or displaced frozen cells, see $reports/${step}_eco.txt"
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
save_stage ${step}_eco_repair
