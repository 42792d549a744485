# ----------------------------------------------------------------------------
# eco_vt.tcl : threshold-voltage swaps on the routed ECO database
# ----------------------------------------------------------------------------

# The last repair of the ECO, on the routed database of round 2 and its
# extraction with the updated rules. Only swaps to another threshold voltage
# are made, which keep footprint, pins and wires, so nothing is routed again.
# The driver of every net that has a pin over its slew limit takes its SLVT
# twin, and so does every combinational cell on a path under the setup target.
# A swap that leaves hold negative at any corner on the extracted wires is
# taken back. Round 2's own reroute left four scan-enable pins of the slice at
# 322 to 325 ps against 320 (eco_slice_02).

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source [file dirname [info script]]/banned.tcl
source [file dirname [info script]]/vt.tcl
set eco_kit $::env(ECO_KIT)
set reports $stage_dir/reports
set spef    $stage_dir/7_5_routed.spef

open_stage_corners 7_4_eco_route
set block [ord::get_db_block]
set banned [read_banned $eco_kit/banned.txt]

if {[file exists [file dirname [info script]]/$design.tcl]} {
  source [file dirname [info script]]/$design.tcl
}

set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

# The wires were extracted in a session of their own (flow/checks/extract.tcl),
# so this session's database keeps the router's wires as they are
proc read_wires {} {
  foreach corner $::timing_corners {
    read_spef -corner $corner $::spef
  }
}
read_wires

proc vt_summary {label} {
  set out [open $::reports/7_5_vt_timing.txt a]
  foreach corner $::timing_corners {
    set scene [sta::find_scene $corner]
    puts $out [format "%-10s %-3s setup_wns_ps %8s  setup_tns_ps %10s  hold_wns_ps %8s" $label $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1]]
  }
  with_case_lifted $::scan_enable_port {
    puts $out [format "%-10s     slew_violations %6d  worst_slew_slack_ps %8.1f  cap_violations %6d" $label \
      [sta::max_slew_violation_count] [sta::max_slew_check_slack] [sta::max_capacitance_violation_count]]
  }
  if {[info procs eco_level_summary] ne ""} {
    eco_level_summary $out $label
  }
  close $out
}
file delete -force $reports/7_5_vt_timing.txt
vt_summary routed

# ----------------------------------------------------------------------------
# Drivers of pins over their slew limit
# ----------------------------------------------------------------------------

with_case_lifted $scan_enable_port {
  tee -variable electrical {report_check_types -max_slew -violators}
}
set drivers {}
foreach line [split $electrical "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set iterm [sta::sta_to_db_pin $driver]
    if {$iterm eq "NULL"} continue
    dict set drivers [[$iterm getInst] getName] 1
  }
}
set slew_swaps 0
foreach name [dict keys $drivers] {
  set inst [$block findInst $name]
  set twin [vt_twin $inst]
  if {$twin eq ""} {
    puts "eco vt: the slew driver $name ([[$inst getMaster] getName]) has no permitted SLVT twin"
    continue
  }
  dict set vt_swapped $name [list [[$inst getMaster] getName] [$twin getName] slew]
  $inst swapMaster $twin
  incr slew_swaps
}
puts "eco vt: $slew_swaps slew drivers swapped of [dict size $drivers]"
read_wires

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

eco_vt_swaps routed
read_wires

# ----------------------------------------------------------------------------
# Hold on the extracted wires
# ----------------------------------------------------------------------------

# A swapped cell whose output now misses hold takes its old master again
set reverted 0
dict for {name data} $vt_swapped {
  set inst [$block findInst $name]
  if {[hold_slack_ps $inst] >= 0.0} continue
  $inst swapMaster [[ord::get_db] findMaster [lindex $data 0]]
  dict unset vt_swapped $name
  incr reverted
  puts "eco vt: $name takes [lindex $data 0] again for hold"
}
if {$reverted > 0} {
  read_wires
}
vt_summary swapped

set out [open $reports/7_5_vt_swaps.txt w]
dict for {name data} $vt_swapped {
  puts $out [format "%-60s %-28s %-28s %s" $name {*}$data]
}
close $out
puts "eco vt: [dict size $vt_swapped] cells swapped, $reverted taken back for hold"
puts [exec cat $reports/7_5_vt_timing.txt]

# No banned master may come in by a swap
set banned_after [write_banned_report $reports/7_5_banned.txt [banned_instances $block $banned]]
if {$banned_after > 0} {
  error "$banned_after banned instances after the swaps, see $reports/7_5_banned.txt"
}
save_stage 7_5_eco_vt
