# ----------------------------------------------------------------------------
# flat_clock_fault.sdc : slice 3 clocked about 220 ps late
# ----------------------------------------------------------------------------

# Appended to a copy of the functional constraints. Every cell on the clock
# port net of slice 3 is given a delay of 250 ps, some 220 ps more than its
# own, so that slice's whole tree is late.
set fault_loads [get_pins -of_objects [get_nets {g_slice\[3\].u_slice/clk}] -filter "direction == input"]
if {![llength $fault_loads]} {
  error "no cell on the clock port net of slice 3"
}
foreach pin $fault_loads {
  set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  set_assigned_delay -cell -from $pin -to $output 250
}
