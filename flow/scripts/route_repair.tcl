# ----------------------------------------------------------------------------
# route_repair.tcl : repair on extracted parasitics after routing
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
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/5_3_before_electrical.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cell locations before the repair, so that the nets of every moved or added
# cell can be routed again
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# The scan enable reaches the cloned clock gates' SE pins, which the clock
# tree stage placed after the enable tree was built, so slew is repaired with
# the case lifted.
with_case_lifted $scan_enable_port {
  repair_design
}
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp
with_case_lifted $scan_enable_port {
  repair_timing -hold -hold_margin 4
}
set_placement_padding -global -left 1 -right 1
detailed_placement

# Wires of nets whose cells moved, changed size or are new are removed, so
# that the router connects them afresh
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "route repair: %d nets to route again" [dict size $touched]]

global_route -end_incremental

set route_options [list -output_drc $reports/5_3_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set violations 0
if {[file exists $reports/5_3_route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $reports/5_3_route_drc.rpt]]
}
set out [open $reports/5_3_repair.txt w]
puts $out [format "%-20s %8d" "nets routed again" [dict size $touched]]
puts $out [format "%-20s %8d" "router violations" $violations]
close $out
puts [exec cat $reports/5_3_repair.txt]

if {$violations > 0} {
  save_stage 5_3_repair_failed
  error "the repair's routing left $violations violations"
}
save_stage 5_3_repair
