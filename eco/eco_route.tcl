# ----------------------------------------------------------------------------
# eco_route.tcl : detailed route of the kit-update ECO
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
open_stage 7_1_eco_repair
set reports $stage_dir/reports

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The repair stage removed the wires of the nets that it changed and kept the
# guides of its incremental global route, so the router routes those nets
# among the frozen wires. A level that limits its router passes keeps its
# limit here (detail_route.tcl).
set route_options [list -output_drc $reports/7_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
if {[info exists route_end_iter]} {
  lappend route_options -droute_end_iter $route_end_iter
}
detailed_route {*}$route_options

set antenna_nets [check_antennas -report_file $reports/7_2_antenna.txt]
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
  detailed_route {*}$route_options
  set antenna_nets [check_antennas -report_file $reports/7_2_antenna.txt]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set violations 0
if {[file exists $reports/7_2_route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $reports/7_2_route_drc.rpt]]
}
set out [open $reports/7_2_route.txt w]
puts $out [format "%-20s %8d" "router violations" $violations]
puts $out [format "%-20s %8d" "antenna nets"      $antenna_nets]
close $out
puts [exec cat $reports/7_2_route.txt]

# A level whose unconverged route goes on to sign-off (route_keep_violations)
# does the same here, with the failed route also kept for inspection
if {$violations > 0 || $antenna_nets > 0} {
  save_stage 7_2_eco_route_failed
  if {![info exists route_keep_violations] || !$route_keep_violations} {
    error "the ECO route left $violations violations and $antenna_nets antenna nets"
  }
  puts "the ECO route left $violations violations and $antenna_nets antenna nets, kept for sign-off"
}
save_stage 7_2_eco_route
