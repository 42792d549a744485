# ----------------------------------------------------------------------------
# route_eco.tcl : threshold-voltage ECO on the routed database
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl

set eco_source $::env(ECO_SOURCE)
set eco_stage  $::env(ECO_STAGE)
open_stage_corners $eco_source
set reports $stage_dir/reports
set block   [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_parasitic_rc

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Cells keep their footprint, pins and wires, so no net is routed again. A
# cell on a failing path takes its SLVT twin. Flops and latches keep their
# flavour, because the kit update bans SLVT sequential cells.
set setup_target_ps  2.0               ;# slack that a path must reach at SS
set hold_target_ps   1.0               ;# slack that a swap must leave at FF
set eco_rounds       12
set paths_per_round  400
set fast_flavour     SL

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/${eco_stage}_routed.spef
foreach corner $timing_corners {
  read_spef -corner $corner $stage_dir/${eco_stage}_routed.spef
}
corner_summary $reports/${eco_stage}_before_timing.txt
with_case_lifted $scan_enable_port {
  report_check_types -max_slew -max_capacitance -violators > $reports/${eco_stage}_before_electrical.txt
}

# ----------------------------------------------------------------------------
# Twins
# ----------------------------------------------------------------------------

proc fast_twin {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return "" }
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} { return "" }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TIE|FILL|DECAP|TAP)} $name]} { return "" }
  set twin [[ord::get_db] findMaster ${stem}$::fast_flavour]
  if {$twin eq "NULL" || [llength [get_lib_cells -quiet */[$twin getName]]] == 0} { return "" }
  foreach pattern $::dont_use {
    if {[string match $pattern [$twin getName]]} { return "" }
  }
  return $twin
}

proc hold_slack_ps {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

set swapped {}
proc swap_fast {inst reason} {
  set twin [fast_twin $inst]
  if {$twin eq ""} { return 0 }
  set name [$inst getName]
  set before [hold_slack_ps $inst]
  set old [$inst getMaster]
  $inst swapMaster $twin
  set after [hold_slack_ps $inst]
  if {$after < $::hold_target_ps && $after < $before} {
    $inst swapMaster $old
    return 0
  }
  dict set ::swapped $name [list [$old getName] [$twin getName] $reason]
  return 1
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# The driver of every net that has a pin over its slew or capacitance limit
with_case_lifted $scan_enable_port {
  tee -variable electrical {report_check_types -max_slew -max_capacitance -violators}
}
foreach line [split $electrical "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set iterm [sta::sta_to_db_pin $driver]
    if {$iterm eq "NULL"} continue
    swap_fast [$iterm getInst] electrical
  }
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

for {set round 1} {$round <= $eco_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $setup_target_ps \
    -group_path_count $paths_per_round -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} break
  set changed 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $swapped [$inst getName]]} continue
      incr changed [swap_fast $inst setup]
    }
  }
  puts [format "route eco: round %d, %d failing paths, %d cells swapped" $round [llength $ends] $changed]
  if {$changed == 0} break
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

corner_summary $reports/${eco_stage}_timing.txt
with_case_lifted $scan_enable_port {
  report_check_types -max_slew -max_capacitance -violators > $reports/${eco_stage}_electrical.txt
}
set out [open $reports/${eco_stage}_swaps.txt w]
dict for {name data} $swapped {
  puts $out [format "%-60s %-28s %-28s %s" $name {*}$data]
}
close $out
puts "route eco: [dict size $swapped] cells swapped to their $fast_flavour twins"
puts [exec cat $reports/${eco_stage}_timing.txt]

# The extraction above reorders every net's wire in this session's database
# and drops the router's patches: saved from here, the top of make_signoff_01
# showed 38,611 Min_Area faults on M2 and 36,268 V1 enclosure markers that
# its router had not left. The swaps are therefore made again on a fresh copy
# of the source database, which alone is saved.
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $stage_dir/$eco_source.odb
set fresh_block [[$fresh getChip] getBlock]
dict for {name data} $swapped {
  set inst   [$fresh_block findInst $name]
  set master [$fresh findMaster [lindex $data 1]]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "route eco: $name or [lindex $data 1] not found in the fresh $eco_source database"
  }
  if {[[$inst getMaster] getName] ne [lindex $data 0]} {
    error "route eco: $name is [[$inst getMaster] getName] in $eco_source, not [lindex $data 0]"
  }
  if {![$inst swapMaster $master]} {
    error "route eco: $name could not take [lindex $data 1]"
  }
}
odb::write_db $fresh $stage_dir/$eco_stage.odb
