# ----------------------------------------------------------------------------
# handoff_timing.tcl : slacks of the hand-off writer and its check
# ----------------------------------------------------------------------------

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register untimed in shift mode. Where the constraints
# hold the port at 1, the case is moved to the inputs that it reaches other
# than buffers and clock gates, and the gates then pass the clock as they do
# with SE at 1. An inverter would turn the held value, so it stops the move.
proc move_shift_case {port_name} {
  set port [get_ports $port_name]
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "1"} {
    return 0
  }
  unset_case_analysis $port
  set held {}
  foreach pin [get_fanout -from $port -flat] {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match INV* $ref]} {
      error "move_shift_case: inverter $ref in the $port_name tree"
    }
    if {[regexp {^(BUF|HB|ICG)} $ref]} continue
    lappend held $pin
  }
  set_case_analysis 1 $held
  return [llength $held]
}

proc slack_text {value} {
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

# Setup and hold slack in ps of every port, and of every endpoint of a path
# that a set_max_delay or set_min_delay bounds, as {kind name} {setup hold}
proc handoff_slacks {} {
  set rows {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict set rows [list port [get_full_name $port]] \
      [list [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
  }
  set bounds {}
  foreach side {max min} {
    foreach end [find_timing_paths -path_group [list "path delay"] -path_delay $side \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      dict set bounds [get_full_name [$end pin]] $side [slack_text [sta::time_sta_ui [$end slack]]]
    }
  }
  dict for {name sides} $bounds {
    set pair {}
    foreach side {max min} {
      if {[dict exists $sides $side]} {
        lappend pair [dict get $sides $side]
      } else {
        lappend pair none
      }
    }
    dict set rows [list bound $name] $pair
  }
  return $rows
}
