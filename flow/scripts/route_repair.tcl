# ----------------------------------------------------------------------------
# route_repair.tcl : ECO repair on extracted parasitics after routing
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
open_stage_corners 5_2_route
set reports $stage_dir/reports
set block   [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_parasitic_rc

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/5_3_routed.spef
foreach corner $timing_corners {
  read_spef -corner $corner $stage_dir/5_3_routed.spef
}
corner_summary $reports/5_3_before_timing.txt
with_case_lifted $scan_enable_port {
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/5_3_before_electrical.txt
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
set out [open $reports/5_3_gates.txt w]
dict for {name slew} $upsized {
  puts $out [format "%-64s %8.1f" $name $slew]
}
close $out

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
  read_spef -corner $corner $stage_dir/5_3_routed.spef
}
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp
with_case_lifted $scan_enable_port {
  repair_timing -hold -hold_margin 4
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

check_placement -verbose -report_file_name $reports/5_3_placement.txt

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
set route_options [list -output_drc $reports/5_3_route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $route_end_iter]
detailed_route {*}$route_options

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set violations 0
if {[file exists $reports/5_3_route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $reports/5_3_route_drc.rpt]]
}
set out [open $reports/5_3_repair.txt w]
puts $out [format "%-20s %8d" "gates upsized"     [dict size $upsized]]
puts $out [format "%-20s %8d" "nets changed"      [dict size $touched]]
puts $out [format "%-20s %8d" "router violations" $violations]
close $out
puts [exec cat $reports/5_3_repair.txt]

if {$violations > 0} {
  save_stage 5_3_repair_failed
  if {![info exists route_keep_violations] || !$route_keep_violations} {
    error "the repair's routing left $violations violations"
  }
  puts "the repair's routing left $violations violations, kept for sign-off"
}
save_stage 5_3_repair
