# ----------------------------------------------------------------------------
# vbw_top.tcl : top figures of the kit-update ECO
# ----------------------------------------------------------------------------

# Worst slack of the port paths in one scene, in ps, or "none"
proc port_slack_ps {corner delay args} {
  set ends [find_timing_paths {*}$args -path_delay $delay -scenes $corner \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return none
  }
  return [sta::format_time [[lindex $ends 0] slack] 1]
}

# Latest clk_core arrival after the root, in ps, over the clock pins given
proc latest_arrival_ps {pins root} {
  set latest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  if {$latest eq ""} {
    error "clk_core reaches no clock pin of this group"
  }
  return [format %.1f [expr {$latest - $root}]]
}

# Port paths at each corner, and the clock's late arrival at the top's own
# registers and at the slices' clock pins. The slice view adds its own tree
# beyond the pin, which the flat check counts.
proc eco_level_summary {out label} {
  set data_inputs [all_inputs -no_clocks]
  foreach corner $::timing_corners {
    puts $out [format "%-12s %-3s input_setup_ps %8s  output_setup_ps %8s  input_hold_ps %8s  output_hold_ps %8s" \
      $label $corner \
      [port_slack_ps $corner max -from $data_inputs] [port_slack_ps $corner max -to [all_outputs]] \
      [port_slack_ps $corner min -from $data_inputs] [port_slack_ps $corner min -to [all_outputs]]]
  }

  set registers {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $ref]} continue
    set master [[ord::get_db] findMaster $ref]
    if {$master ne "NULL" && [$master isBlock]} continue
    lappend registers $pin
  }
  set block_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_register_clock"] {
      lappend block_pins $pin
    }
  }
  set source [lindex [get_property [get_clocks clk_core] sources] 0]
  set root [get_property $source arrival_max_rise]
  puts $out [format "%-12s     clock_latest_ps  registers %8s  block_pins %8s  (%d and %d pins)" $label \
    [latest_arrival_ps $registers $root] [latest_arrival_ps $block_pins $root] \
    [llength $registers] [llength $block_pins]]
}
