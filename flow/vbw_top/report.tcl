# ----------------------------------------------------------------------------
# report.tcl : top stage reports
# ----------------------------------------------------------------------------

# Slack by clock, design size and electrical faults
proc report_stage {name} {
  set file $::env(TOP_DIR)/reports/$name.txt
  set out [open $file w]
  foreach clock {clk_core clk_fabric} {
    set total 0.0
    foreach end [find_timing_paths -path_group $clock -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $end slack]}]
    }
    set worst [find_timing_paths -path_group $clock -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
    puts $out [format "%-24s %10s" ${clock}_wns_ps $worst]
    puts $out [format "%-24s %10.1f" ${clock}_tns_ps $total]
  }
  set bounded [find_timing_paths -path_group [list {path delay}] -group_path_count 1 -sort_by_slack]
  set bounded [expr {[llength $bounded] ? [format %.1f [get_property [lindex $bounded 0] slack]] : "none"}]
  puts $out [format "%-24s %10s" max_delay_wns_ps $bounded]
  puts $out [format "%-24s %10.1f" hold_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  set cells 0
  set area 0.0
  set block [ord::get_db_block]
  set um [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($um * $um)}]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($um * $um)}]
  }
  puts $out [format "%-24s %10d" cells $cells]
  puts $out [format "%-24s %10.1f" cell_area_um2 $area]
  puts $out [format "%-24s %10.3f" spine_utilization [expr {$area / $row_area}]]
  puts $out [format "%-24s %10d" max_slew_faults [sta::max_slew_violation_count]]
  puts $out [format "%-24s %10d" max_cap_faults [sta::max_capacitance_violation_count]]
  close $out
  puts [exec cat $file]
}
