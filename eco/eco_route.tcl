# ----------------------------------------------------------------------------
# eco_route.tcl : detailed route of the kit-update ECO
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
open_stage 7_1_eco_repair
set reports $stage_dir/reports

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The repair stage removed every signal wire and kept the guides of its
# incremental global route
set route_options [list -output_drc $reports/7_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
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

if {$violations > 0 || $antenna_nets > 0} {
  save_stage 7_2_eco_route_failed
  error "the ECO route left $violations violations and $antenna_nets antenna nets"
}
save_stage 7_2_eco_route
