# ----------------------------------------------------------------------------
# shift_case.tcl : scan enable case moved onto the scan flops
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
    if {[get_property $pin direction] ne "input"} continue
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
