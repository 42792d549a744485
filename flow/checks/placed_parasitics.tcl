# ----------------------------------------------------------------------------
# placed_parasitics.tcl : netlist and estimated SPEF of a placed stage
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
open_stage $::env(PLACED_STAGE)

# Clock nets get an estimate only once their clock is propagated
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_parasitic_rc
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
write_verilog -remove_cells {FILLER*} $::env(PLACED_NETLIST)
