# ----------------------------------------------------------------------------
# global_route.tcl : global routing and two-corner repair
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
open_stage_corners 4_cts
set reports $stage_dir/reports

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Read ahead of routing, so that the router knows the clock nets and keeps
# them to the clock layers
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_parasitic_rc

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Clock nets stay on M4 and above, where the tree's wire estimate was made,
# unless the level names its own lowest clock layer
if {![info exists min_clock_layer]} {
  set min_clock_layer M4
}
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_clock_layer-$max_route_layer

# Every cell pin is on M1 and is reached through M2, which also carries the
# followpin rails, so M2 keeps the most room for the detailed router's pin
# access. M3 takes the short vertical hops above the pins. The upper layers
# carry long wires only and are reduced less than by the platform's flat 0.25.
set layer_adjustments {
  M2 0.45
  M3 0.30
  M4 0.20
  M5 0.15
  M6 0.15
  M7 0.15
}
set max_index [[[ord::get_db_tech] findLayer $max_route_layer] getRoutingLevel]
foreach {layer adjustment} $layer_adjustments {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $max_index} continue
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# The router stops with an error on any overflow left after its iterations
tee -file $reports/5_1_global_route.txt {
  global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt \
    -verbose
}

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
corner_summary $reports/5_1_routed_timing.txt
puts [exec cat $reports/5_1_routed_timing.txt]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc cell_totals {} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set count 0
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $scale}]
  }
  return [list $count $area]
}

# Margins for the detailed route. A level that sets none repairs to zero
# setup slack, the plain limits and a hold margin of 6 ps.
foreach {name value} {route_setup_margin_ps 0 route_slew_margin 0 hold_margin_ps 6} {
  if {![info exists $name]} {
    set $name $value
  }
}

with_case_lifted $scan_enable_port {
  repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
}
repair_timing -setup -setup_margin $route_setup_margin_ps -repair_tns 100 -skip_last_gasp
set before_hold [cell_totals]

# Hold is repaired at SS and FF together, with scan_en free so that the
# chains get buffers too.

# The bulk of hold repair runs on placement estimates. On routed estimates
# every buffer re-ran the global router, and one pass over 4,000 endpoints
# had not ended after 25 minutes. Routed estimates read setup up to 58 ps
# worse than placement ones, so this pass keeps 50 ps of setup slack where it
# inserts. Nets that change from here on are routed again when the
# incremental step ends.
set placement_setup_margin_ps 50
global_route -start_incremental
estimate_parasitics -placement
with_case_lifted $scan_enable_port {
  repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $placement_setup_margin_ps
}
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_incremental.rpt

# Setup, then what is left of hold, on routed estimates. Buffer removal is
# off, because it would take out hold buffers.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin_ps -repair_tns 100 -skip_last_gasp \
  -skip_buffer_removal
with_case_lifted $scan_enable_port {
  repair_timing -hold -hold_margin $hold_margin_ps
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_incremental_2.rpt

# That legalization moves cells beside the new buffers, flops among them, and
# their clock nets are routed again. At the top this left one input-port path
# 22.8 ps short of hold at FF, so one more round follows.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin_ps -repair_tns 100 -skip_last_gasp \
  -skip_buffer_removal
with_case_lifted $scan_enable_port {
  repair_timing -hold -hold_margin $hold_margin_ps
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_final.rpt
set after_hold [cell_totals]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
check_placement -verbose -report_file_name $reports/5_1_grt_violations.txt
check_constrained $reports/5_1_grt_check_setup.txt

corner_summary $reports/5_1_grt_timing.txt
with_case_lifted $scan_enable_port {
  set shift_hold_ps [sta::format_time [sta::worst_slack_cmd min] 1]
}
set overflow "not reported"
foreach line [split [exec cat $reports/5_1_global_route.txt] "\n"] {
  regexp {^Total\s.*\s(\d+)\s*$} $line -> overflow
}
lassign $before_hold count_before area_before
lassign $after_hold  count_after  area_after
set out [open $reports/5_1_grt_timing.txt a]
puts $out [format "%-24s %10s"   "shift hold ps"          $shift_hold_ps]
puts $out [format "%-24s %10s"   "overflow"               $overflow]
puts $out [format "%-24s %10d"   "cells added from hold"  [expr {$count_after - $count_before}]]
puts $out [format "%-24s %10.1f" "area added from hold"   [expr {$area_after - $area_before}]]
puts $out [format "%-24s %10.1f" "standard cell area um2" $area_after]
close $out

foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 20 \
    -fields {slew capacitance fanout} -digits 1 > $reports/5_1_grt_setup_paths_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 \
    -digits 1 > $reports/5_1_grt_hold_paths_$corner.txt
}
report_cell_usage -file $reports/5_1_grt_cell_usage.txt
vt_shares $reports/5_1_grt_vt.txt
puts [exec cat $reports/5_1_grt_timing.txt]

save_stage 5_1_grt
