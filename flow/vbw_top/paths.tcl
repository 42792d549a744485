# ----------------------------------------------------------------------------
# paths.tcl : placed timing of the top, fresh from its database
# ----------------------------------------------------------------------------

set stage_input $::env(TOP_DIR)/3_3_detail.odb
source $::env(TOP_SCRIPTS)/load.tcl
source $::env(TOP_SCRIPTS)/report.tcl
estimate_parasitics -placement
report_stage 3_3_detail

# Worst paths of a clock, one an endpoint, with the cells they pass
proc report_paths {name clock count} {
  set file $::env(TOP_DIR)/reports/${name}_paths_$clock.txt
  set out [open $file w]
  puts $out [format "%-8s %-6s %-8s  %s" slack_ps cells delay_ps "startpoint -> endpoint"]
  foreach end [find_timing_paths -path_group $clock -group_path_count $count \
                 -endpoint_path_count 1 -sort_by_slack] {
    set points [get_property $end points]
    set cells {}
    foreach point [lrange $points 1 end-1] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} { lappend cells [get_full_name $pin] }
    }
    set start [get_property [lindex $points 0] arrival]
    set finish [get_property [lindex $points end] arrival]
    puts $out [format "%-8.1f %-6d %-8.1f  %s -> %s" [get_property $end slack] [llength $cells] \
      [expr {$finish - $start}] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
  close $out
  report_checks -path_group $clock -path_delay max -group_path_count 3 -fields {slew cap fanout} \
    -digits 1 > $::env(TOP_DIR)/reports/${name}_checks_$clock.txt
}

report_paths 3_3_detail clk_core 40
report_paths 3_3_detail clk_fabric 10
