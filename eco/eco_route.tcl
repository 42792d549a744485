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
set block   [ord::get_db_block]
set reports $stage_dir/reports

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# A non-default rule's spacing below the technology LEF's spacing for the
# rule's own width is raised to it. The top's trunk rule (three times the
# width, twice the spacing on M6 and M7) asks for 0.064 um, and a wire of
# 0.096 um needs 0.072 um on those layers. Beside the frozen trunk the router
# reported 0 violations where sign-off's checker, which reads the LEF's
# table, marked 4 spacing faults (make_signoff_03), as if the router had
# judged the new wires by the rule's figure. Frozen wires already keep the
# LEF's spacing (the frozen top passes routing), so only new wires see the
# change. A layer that the rule leaves at 0 keeps the layer's own spacing and
# is not touched.
set ndr_raised 0
foreach ndr [$block getNonDefaultRules] {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set rule [$ndr getLayerRule $layer]
    if {$rule eq "NULL"} continue
    set needed [$layer getSpacing [$rule getWidth]]
    if {[$rule getSpacing] > 0 && [$rule getSpacing] < $needed} {
      puts [format "ECO route: rule %s on %s spacing %d raised to %d (width %d, database units)" \
        [$ndr getName] [$layer getName] [$rule getSpacing] $needed [$rule getWidth]]
      $rule setSpacing $needed
      incr ndr_raised
    }
  }
}
puts "ECO route: $ndr_raised non-default rule spacings raised to the LEF's"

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
