# ----------------------------------------------------------------------------
# route_repair.tcl : ECO repair on extracted parasitics after routing
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl

# The stage repairs the detailed route (5_2_route into 5_3_repair) or, as a
# second round, its own result (REPAIR_SOURCE and REPAIR_STAGE): the first
# round's new nets are judged on estimates, and a second round reads them
# extracted.
set repair_source 5_2_route
set repair_stage  5_3_repair
if {[info exists ::env(REPAIR_SOURCE)]} { set repair_source $::env(REPAIR_SOURCE) }
if {[info exists ::env(REPAIR_STAGE)]}  { set repair_stage  $::env(REPAIR_STAGE) }
set prefix [lindex [split $repair_stage _] 0]_[lindex [split $repair_stage _] 1]
open_stage_corners $repair_source
set reports $stage_dir/reports
set block   [ord::get_db_block]

# A level may set its own repair settings in repair.tcl beside its settings
set repair_hold_margin_ps 4
set port_buffer_distance  0
if {[file exists $::env(LEVEL_DIR)/repair.tcl]} {
  source $::env(LEVEL_DIR)/repair.tcl
}

set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_parasitic_rc

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/${prefix}_routed.spef
foreach corner $timing_corners {
  read_spef -corner $corner $stage_dir/${prefix}_routed.spef
}
corner_summary $reports/${prefix}_before_timing.txt
with_case_lifted $scan_enable_port {
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/${prefix}_before_electrical.txt
}

# ----------------------------------------------------------------------------
# Placement before the repair
# ----------------------------------------------------------------------------

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# A cloned gate whose group grew past its sink count drives its flops at
# more than the 60 ps that TT allows. Such a gate takes the double-strength
# cell, which has the same pins and function. The limit is judged at TT,
# which this session does not hold. On the routed slice the two gates above
# 54 ps at TT read 67.0 and 67.3 ps here and no other gate above 65 ps.
set clock_slew_target_ps 65.0
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set upsized {}
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_target_ps} continue
  set net    [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  if {$driver eq ""} continue
  set inst [[sta::sta_to_db_pin $driver] getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[dict exists $upsized [$inst getName]]} continue
  dict set upsized [$inst getName] $slew
  $inst swapMaster $strong_gate
}
set out [open $reports/${prefix}_gates.txt w]
dict for {name slew} $upsized {
  puts $out [format "%-64s %8.1f" $name $slew]
}
close $out

# A register clock pin over the target on a net of the tree's upper levels
# (one that drives clock buffers) moves to the output of the nearest of those
# buffers, which is a leaf net. The top's tree builder hung the lockup latch
# of chain 34 on such a net, where it read 79.1 ps at TT against 60
# (signoff_top_03, clocks slew/func/TT), at the far end of a wire that fans
# out to seven leaf buffers.
proc inst_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set rehung {}
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_target_ps} continue
  set iterm [sta::sta_to_db_pin $pin]
  set inst  [$iterm getInst]
  set net   [$iterm getNet]
  set best  {}
  set gated 0
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  if {$gated} continue
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set buffer [$load getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set out_net {}
    foreach out [$buffer getITerms] {
      if {[$out isOutputSignal]} { set out_net [$out getNet] }
    }
    if {$out_net eq "" || $out_net eq "NULL"} continue
    set distance [inst_distance $inst $buffer]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $out_net [$buffer getName]]
    }
  }
  if {$best eq ""} continue
  lassign $best distance out_net buffer_name
  $iterm disconnect
  $iterm connect $out_net
  dict set rehung [$inst getName] [list $slew [$net getName] $buffer_name \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}
set out [open $reports/${prefix}_clock_pins.txt w]
dict for {name data} $rehung {
  lassign $data slew from buffer distance
  puts $out [format "%-40s %8.1f ps  %s -> %s (%.1f um)" $name $slew $from $buffer $distance]
}
close $out

# An input port whose loads lie further than port_buffer_distance from it
# gets a strong buffer at the port. The port's driving cell (BUFx4) drove
# ahb_hwdata[12] through 190 um of M5 in the channel between two slices to a
# repair buffer that legalization had put beyond the slice row: 552.3 ps at
# SS (signoff_top_03, electrical slew/func/SS).
set port_buffers 0
if {$port_buffer_distance > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$port_buffer_distance * $dbu}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[lsearch -exact $scan_enable_port [$bterm getName]] >= 0} continue
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    foreach load [$net getITerms] {
      lassign [[$load getInst] getLocation] lx ly
      set distance [expr {abs($lx - $px) + abs($ly - $py)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest eq "" || $nearest <= $limit} continue
    incr port_buffers
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
      -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
  }
}
puts "route repair: $port_buffers input ports buffered at the port, [dict size $rehung] clock pins moved to a leaf net"

# ----------------------------------------------------------------------------
# Slew, setup and hold
# ----------------------------------------------------------------------------

# The scan enable reaches the cloned clock gates' SE pins, which the clock
# tree stage placed after the enable tree was built, so slew is repaired with
# the case lifted
with_case_lifted $scan_enable_port {
  repair_design -slew_margin 10 -cap_margin 10
}

# The buffers added above drive new nets without parasitics (EST-0027), and
# a BUFx24 left with 97 SE loads read 331 ps once routed. A second pass
# judges every net on placement estimates, which read those nets about 17%
# low, so it keeps a 25% margin. The extracted parasitics are then read
# again, and only the new nets keep their estimates.
estimate_parasitics -placement
with_case_lifted $scan_enable_port {
  repair_design -slew_margin 25 -cap_margin 25
}
foreach corner $timing_corners {
  read_spef -corner $corner $stage_dir/${prefix}_routed.spef
}
# Buffer removal is skipped: in a second round on the top it stopped the
# incremental global route with GRT-0703 ("No segment was found in the
# routing that connects to the pin position") on its first move
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp -skip_buffer_removal
with_case_lifted $scan_enable_port {
  repair_timing -hold -hold_margin $repair_hold_margin_ps
}

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

# Unchanged cells are locked while the placer runs, so that only new and
# resized cells move and the routing of every other net stays valid
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} continue
  if {[lindex [dict get $placed $name] 2] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

check_placement -verbose -report_file_name $reports/${prefix}_placement.txt

# Nets whose cells moved, changed size or are new
set touched {}
foreach inst [$block getInsts] {
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
puts [format "route repair: %d gates upsized, %d nets changed" \
  [dict size $upsized] [dict size $touched]]

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router does not route a routed database incrementally: with the
# touched nets' wires alone removed it routed every net again over the old
# wires, and 60% into its first pass it stood at 1.8 million violations and
# 32 GB. Every signal wire is therefore removed, and the nets are routed
# afresh along the guides of the incremental global route.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The level's pass limit holds here too (detail_route.tcl)
if {![info exists route_end_iter]} {
  set route_end_iter 20
}
set route_options [list -output_drc $reports/${prefix}_route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $route_end_iter]
detailed_route {*}$route_options

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set violations 0
if {[file exists $reports/${prefix}_route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $reports/${prefix}_route_drc.rpt]]
}
set out [open $reports/${prefix}_repair.txt w]
puts $out [format "%-20s %8d" "gates upsized"     [dict size $upsized]]
puts $out [format "%-20s %8d" "nets changed"      [dict size $touched]]
puts $out [format "%-20s %8d" "clock pins moved"  [dict size $rehung]]
puts $out [format "%-20s %8d" "ports buffered"    $port_buffers]
puts $out [format "%-20s %8d" "router violations" $violations]
close $out
puts [exec cat $reports/${prefix}_repair.txt]

if {$violations > 0} {
  save_stage ${repair_stage}_failed
  if {![info exists route_keep_violations] || !$route_keep_violations} {
    error "the repair's routing left $violations violations"
  }
  puts "the repair's routing left $violations violations, kept for sign-off"
}
save_stage $repair_stage
