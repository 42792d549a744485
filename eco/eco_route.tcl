# ----------------------------------------------------------------------------
# eco_route.tcl : detailed route of the kit-update ECO
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
switch -- $round {
  1 { set start 7_1_eco_repair; set step 7_2 }
  2 { set start 7_3_eco_repair; set step 7_4 }
  default { error "ECO_ROUND must be 1 or 2, not $round" }
}
open_stage $start
set reports $stage_dir/reports

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The repair stage removed the wires of the nets that it changed and kept the
# guides of its incremental global route, so the router routes those nets
# among the frozen wires. A level that limits its router passes keeps its
# limit here (detail_route.tcl).
set route_options [list -output_drc $reports/${step}_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
if {[info exists route_end_iter]} {
  lappend route_options -droute_end_iter $route_end_iter
}
detailed_route {*}$route_options

set antenna_nets [check_antennas -report_file $reports/${step}_antenna.txt]
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
  detailed_route {*}$route_options
  set antenna_nets [check_antennas -report_file $reports/${step}_antenna.txt]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set violations 0
if {[file exists $reports/${step}_route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $reports/${step}_route_drc.rpt]]
}
set out [open $reports/${step}_route.txt w]
puts $out [format "%-20s %8d" "router violations" $violations]
puts $out [format "%-20s %8d" "antenna nets"      $antenna_nets]
close $out
puts [exec cat $reports/${step}_route.txt]

# A level whose unconverged route goes on to sign-off (route_keep_violations)
# does the same here, with the failed route also kept for inspection
if {$violations > 0 || $antenna_nets > 0} {
  save_stage ${step}_eco_route_failed
  if {![info exists route_keep_violations] || !$route_keep_violations} {
    error "the ECO route left $violations violations and $antenna_nets antenna nets"
  }
  puts "the ECO route left $violations violations and $antenna_nets antenna nets, kept for sign-off"
}
save_stage ${step}_eco_route
