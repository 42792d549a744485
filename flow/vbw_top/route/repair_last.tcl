# ----------------------------------------------------------------------------
# repair_last.tcl : third repair round, slice edges barred on M3
# ----------------------------------------------------------------------------

# The third round's route is laid afresh like the slew stage's and can meet
# the same fault: a wire on the last M3 track beside a block's west or east
# edge, whose via's M2 enclosure lies 13 nm from the block's M2 obstruction.
# So a strip of edge_strip_um on M3 beside the west and east edge of every
# block is barred while the router runs, and removed before the stage is
# saved.
set edge_strip_um 0.06

rename ::detailed_route ::detailed_route_unbarred
proc ::detailed_route {args} {
  set block  [ord::get_db_block]
  set layer  [[ord::get_db_tech] findLayer M3]
  set strip  [expr {round($::edge_strip_um * [$block getDbUnitsPerMicron])}]
  set strips {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend strips [odb::dbObstruction_create $block $layer \
      [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
    lappend strips [odb::dbObstruction_create $block $layer \
      [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
  }
  set code [catch {uplevel 1 [list ::detailed_route_unbarred {*}$args]} result]
  foreach obstruction $strips {
    odb::dbObstruction_destroy $obstruction
  }
  return -code $code $result
}

source $::env(FLOW_SCRIPTS)/route_repair.tcl
