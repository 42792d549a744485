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

# Nets under a wider non-default rule are laid again by the router, since
# the router reads the wires that it finds in the database at the layer's
# default width, whatever their rule. On the routed top, a probe wire 0.016
# um below the 0.096-um trunk clk_core_centre on M6 drew no marker from the
# router's checker (drt::check_drc), and one that overlapped the trunk's edge
# by 0.016 um drew a spacing marker, not a short, to an edge 0.032 um inside
# the trunk: the checker saw a 0.032-um wire. So the ECO route of
# make_signoff_03 laid net17895 0.064 um from the trunk with 0 violations of
# its own, where sign-off's checker asks 0.072 um beside a wire of 0.096 um
# (4 M6 spacing faults). A net that the router lays itself has its rule's
# width there. The nets keep their global-route guides, which the router
# follows.
set tech [ord::get_db_tech]
set wide_rules {}
foreach ndr [$block getNonDefaultRules] {
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set rule [$ndr getLayerRule $layer]
    if {$rule ne "NULL" && [$rule getWidth] > [$layer getWidth]} {
      dict set wide_rules [$ndr getName] 1
    }
  }
}
set relaid 0
foreach net [$block getNets] {
  set ndr [$net getNonDefaultRule]
  if {$ndr eq "NULL" || ![dict exists $wide_rules [$ndr getName]]} continue
  if {[llength [$net getGuides]] == 0} {
    error "ECO route: net [$net getName] under rule [$ndr getName] has no global-route guides"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr relaid
  }
}
puts "ECO route: $relaid nets under a wider non-default rule laid again"

# A non-default rule's spacing below the technology LEF's spacing for the
# rule's own width is raised to it: the top's trunk rule (three times the
# width, twice the spacing on M6 and M7) asks 0.064 um, and the LEF asks
# 0.072 um beside a wire of 0.096 um. A layer that the rule leaves at 0 keeps
# the layer's own spacing and is not touched.
set ndr_raised 0
foreach ndr [$block getNonDefaultRules] {
  foreach layer [$tech getLayers] {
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

# Among the frozen wires the router can lose every access point of a pin
# whose own net was not touched, and stop with DRT-1231 (the mended slice's
# ECO, 30% into its first pass, on a lane flop's SE pin). Make then runs the
# stage again with ECO_ROUTE_AFRESH set, which removes every signal wire so
# that the nets are routed afresh along their guides, as the repair stage
# after routing does. Placement stays as it is. A second detailed_route in
# the session that stopped kept that run's 2,420 violations through every
# pass, so the new run needs a session of its own.
if {[info exists ::env(ECO_ROUTE_AFRESH)] && $::env(ECO_ROUTE_AFRESH)} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "ECO route: $removed nets routed afresh along their guides"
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
