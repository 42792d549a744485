# ----------------------------------------------------------------------------
# slvt_share.tcl : share of SLVT cells among standard cells
# ----------------------------------------------------------------------------

set db_file $::env(CHECK_DB)
if {![file exists $db_file]} {
  error "missing input $db_file"
}
read_db $db_file
set level [[ord::get_db_block] getName]
set limit 0.32

# Fill, decap and tap cells have no function and are not counted
set flavours {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP}} continue
  if {![string match CORE* $type] ||
      ![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    error "[$inst getName] ([$master getName], $type) is no standard cell of a known flavour"
  }
  dict incr flavours $flavour
  incr total
}
if {$total == 0} {
  error "no standard cells in $db_file"
}

foreach flavour {L R SL} {
  set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
  puts [format "%-4s %8d %7.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set slvt  [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share [expr {double($slvt) / $total}]
set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
puts [format "slvt_share  %-10s %d of %d standard cells SLVT, %.2f%%   limit %.0f%%   %s" \
  $level $slvt $total [expr {100.0 * $share}] [expr {100.0 * $limit}] $verdict]
if {$verdict ne "pass"} {
  exit 1
}
