# ----------------------------------------------------------------------------
# hold_buffers.tcl : hold repair cells against standard-cell area
# ----------------------------------------------------------------------------

set db_file $::env(CHECK_DB)
if {![file exists $db_file]} {
  error "missing input $db_file"
}
read_db $db_file
set block [ord::get_db_block]
set level [$block getName]
set limit 0.10

# repair_timing -hold names every cell it inserts hold<number>, and a later
# resize keeps the name. Fill, decap and tap cells are not counted.
set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set total_area 0.0
set hold_area  0.0
set hold_count 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP}} continue
  if {![string match CORE* $type]} {
    error "[$inst getName] ([$master getName], $type) is no standard cell"
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $scale}]
  set total_area [expr {$total_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr masters [$master getName]
  }
}
if {$total_area == 0} {
  error "no standard cells in $db_file"
}

dict for {name count} $masters {
  puts [format "  %-24s %6d" $name $count]
}
set share [expr {$hold_area / $total_area}]
set verdict [expr {$share < $limit ? "pass" : "FAIL"}]
puts [format "hold_buffers  %-10s %d cells, %.1f of %.1f um2, %.2f%%   limit under %.0f%%   %s" \
  $level $hold_count $hold_area $total_area [expr {100.0 * $share}] [expr {100.0 * $limit}] $verdict]
if {$verdict ne "pass"} {
  exit 1
}
