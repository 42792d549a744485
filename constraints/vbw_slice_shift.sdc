# ----------------------------------------------------------------------------
# vbw_slice_shift.sdc : slice constraints, scan shift mode
# ----------------------------------------------------------------------------

# Times in ps, loads in fF
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period 10000
create_clock -name clk_core -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# Every scan flop shifts, and the clock gates pass the clock
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# In shift the scan ports reach the top level's own scan pins, which have
# 2.0 ns each way, across up to 0.5 ns of buffered wire. Every port gets
# 30% of the 10 ns period outside the slice.
set outside   [at_mean_arrival clk_core]
set port_max  [expr {0.30 * $period}]
set inputs    [all_inputs -no_clocks]

set_input_delay  {*}$outside -max $port_max $inputs
set_input_delay  {*}$outside -min 0         $inputs
set_output_delay {*}$outside -max $port_max [all_outputs]
set_output_delay {*}$outside -min 0         [all_outputs]
