# ----------------------------------------------------------------------------
# detail_route.tcl : detailed routing and antenna repair
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
open_stage 5_1_grt
set reports $stage_dir/reports

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# Routing layers and guides are kept in the database from global routing.
# The slice converges in six to eight passes. A route that stalls (the top
# held 68 violations from its sixth pass on, at 11 minutes a pass) ends at
# the level's last pass and is saved for inspection below.
if {![info exists route_end_iter]} {
  set route_end_iter 20
}
set route_options [list -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $route_end_iter]
detailed_route {*}$route_options

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules, so the check is expected to
# find nothing. Should a rule appear, jumpers are tried and the nets routed
# again, because the kit has no diode cell.
set antenna_nets [check_antennas -report_file $reports/5_2_antenna.txt]
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
  detailed_route {*}$route_options
  set antenna_nets [check_antennas -report_file $reports/5_2_antenna.txt]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set violations 0
if {[file exists $reports/5_2_route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $reports/5_2_route_drc.rpt]]
}
set out [open $reports/5_2_route.txt w]
puts $out [format "%-20s %8d" "router violations" $violations]
puts $out [format "%-20s %8d" "antenna nets"      $antenna_nets]
close $out
puts [exec cat $reports/5_2_route.txt]

# A failed route is kept under another name for inspection, so that make
# never takes it for a finished stage
if {$violations > 0 || $antenna_nets > 0} {
  save_stage 5_2_route_failed
  if {![info exists route_keep_violations] || !$route_keep_violations} {
    error "routing left $violations violations and $antenna_nets antenna nets"
  }
  puts "routing left $violations violations and $antenna_nets antenna nets, kept for sign-off"
}
save_stage 5_2_route
