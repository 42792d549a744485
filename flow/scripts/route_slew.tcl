# ----------------------------------------------------------------------------
# route_slew.tcl : repeaters on long routed wires, incremental route
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl

set slew_source $::env(SLEW_SOURCE)
set slew_stage  $::env(SLEW_STAGE)
open_stage_corners $slew_source
set reports $stage_dir/reports
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_parasitic_rc

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# A repeater splits a wire whose far pin is over its slew limit and whose
# driver stands at least repeater_reach away, at the middle of the two.
# Shorter wires are the driver's or the load's own matter.
set repeater_reach  60.0               ;# um
set repeater_cell   BUFx12f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------

# The wires were extracted in a session of their own (flow/checks/extract.tcl),
# because extract_parasitics reorders the wires of the database that it reads
# and drops the router's patches, which this stage routes on and saves
foreach corner $timing_corners {
  read_spef -corner $corner $::env(SLEW_SPEF)
}
with_case_lifted $scan_enable_port {
  report_check_types -max_slew -max_capacitance -violators > $reports/${slew_stage}_before_electrical.txt
}

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# Loads over their limit, by net, with the scan enable free as in repair
with_case_lifted $scan_enable_port {
  tee -variable electrical {report_check_types -max_slew -violators}
}
set late_loads {}
foreach line [split $electrical "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  dict lappend late_loads [$net getName] [list $iterm $slew]
}

set rows {}
set index 0
dict for {net_name loads} $late_loads {
  set net    [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set pins {}
  set far_x 0
  set far_y 0
  set far 0
  foreach load $loads {
    lassign $load iterm slew
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance < $repeater_reach * $dbu} continue
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$distance > $far} {
      set far $distance
      set far_x $x
      set far_y $y
    }
  }
  if {$pins eq {}} continue
  incr index
  set x [expr {($driver_x + $far_x) / 2.0 / $dbu}]
  set y [expr {($driver_y + $far_y) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $repeater_cell -net $net_name -load_pins $pins -location [list $x $y] \
    -buffer_name slew_repeater_$index -net_name slew_net_$index
  lappend rows [format "%-28s %-40s %6.1f um %3d loads  at %.1f %.1f" slew_repeater_$index $net_name \
    [expr {$far / double($dbu)}] [llength $pins] $x $y]
}
set out [open $reports/${slew_stage}_repeaters.txt w]
puts $out [join $rows "\n"]
close $out
puts "route slew: $index repeaters"

# ----------------------------------------------------------------------------
# Legalization of the new cells
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# The repeaters keep a site free on each side, so that they take no access
# point from a neighbour's pins
set_placement_padding -global -left 0 -right 0
if {$index > 0} {
  set_placement_padding -instances [get_cells slew_repeater_*] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/${slew_stage}_placement.txt

# Nets of cells that are new or that moved lose their wires and are routed
# again; every other wire stays as routed
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
# Among the kept wires the router can lose every access point of a pin whose
# own net was not touched, and stop with DRT-1231 (make_signoff_07, on a
# scan flop's SE pin beside a repeater). Make then runs the stage again with
# SLEW_ROUTE_AFRESH set, which removes every signal wire, as the repair
# stage does, so that every net is routed afresh along its guides.
set afresh [expr {[info exists ::env(SLEW_ROUTE_AFRESH)] && $::env(SLEW_ROUTE_AFRESH)}]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {!$afresh && ![dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "route slew: [dict size $touched] nets touched, [expr {$afresh ? "every net" : "those"}] routed again"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

if {![info exists route_end_iter]} {
  set route_end_iter 20
}

# A wire on the last M3 track beside a block's west or east edge puts the M2
# enclosure of its via 13 nm from the block's M2 obstruction, a spacing fault
# that later passes do not clear. So a strip of edge_strip_um on M3 beside
# the west and east edge of every block is barred while this route runs, and
# the strips are removed before the stage is saved.
set edge_strip_um 0.06
set edge_layer    [[ord::get_db_tech] findLayer M3]
set strip         [expr {round($edge_strip_um * $dbu)}]
set edge_strips   {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend edge_strips [odb::dbObstruction_create $block $edge_layer \
    [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
  lappend edge_strips [odb::dbObstruction_create $block $edge_layer \
    [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
}

# This route may run past the level's last pass, because after the first
# passes only the regions that hold violations are routed again, a second or
# two each
set slew_end_iter [expr {max($route_end_iter, 30)}]
detailed_route -output_drc $reports/${slew_stage}_route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $slew_end_iter
foreach obstruction $edge_strips {
  odb::dbObstruction_destroy $obstruction
}

set violations 0
if {[file exists $reports/${slew_stage}_route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $reports/${slew_stage}_route_drc.rpt]]
}
set out [open $reports/${slew_stage}_slew.txt w]
puts $out [format "%-20s %8d" "repeaters"         $index]
puts $out [format "%-20s %8d" "nets routed again" [dict size $touched]]
puts $out [format "%-20s %8d" "router violations" $violations]
close $out
puts [exec cat $reports/${slew_stage}_slew.txt]

if {$violations > 0} {
  save_stage ${slew_stage}_failed
  error "the repeaters' routing left $violations violations"
}
save_stage $slew_stage
