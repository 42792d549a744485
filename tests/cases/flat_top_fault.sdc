# ----------------------------------------------------------------------------
# flat_top_fault.sdc : late top registers, untimed reset release
# ----------------------------------------------------------------------------

# Appended to a copy of the functional constraints. The region buffers of
# column 1, which clock the top's own registers there, are given a delay of
# 400 ps, so those registers arrive after every slice register.
set fault_buffers [get_cells {clk_core_gates_1_buffer clk_core_free_1_buffer}]
if {[llength $fault_buffers] != 2} {
  error "no region buffers of column 1"
}
foreach buffer $fault_buffers {
  set_assigned_delay -cell -from [get_pins -of_objects $buffer -filter "direction == input"] \
    -to [get_pins -of_objects $buffer -filter "direction == output"] 400
}

# The release of rst_fabric_n back in the asynchronous form, without a hold
# check
set_false_path -hold -from [get_ports rst_fabric_n]
