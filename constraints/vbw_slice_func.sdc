# ----------------------------------------------------------------------------
# vbw_slice_func.sdc : slice constraints, functional mode
# ----------------------------------------------------------------------------

# Times in ps, loads in fF
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period 943
create_clock -name clk_core -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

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

# Every input comes from a register or buffer of the spine, and every output
# goes to a spine register a short wire away. The timing views leave the
# driver out, because write_timing_model would add its delay to every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every slice port meets a spine register of the top level, and the slice
# registers each port next to its pin. The top level gets 60% of the period
# for its register and the wire to an input pin, and 50% from an output pin,
# where it must also buffer a wide bus across the spine. The slice keeps
# 40% and 50%, which its edge registers need far less of.
set outside      [at_mean_arrival clk_core]
set input_share  0.60
set output_share 0.50
set input_max    [expr {$input_share * $period}]
set output_max   [expr {$output_share * $period}]

# Tile link
set_input_delay  {*}$outside -max $input_max  [get_ports {tile_valid tile_data[*]}]
set_input_delay  {*}$outside -min 0            [get_ports {tile_valid tile_data[*]}]
set_output_delay {*}$outside -max $output_max [get_ports tile_credit]
set_output_delay {*}$outside -min 0            [get_ports tile_credit]

# Eviction
set_input_delay  {*}$outside -max $input_max  [get_ports {evict_credit evict_ack}]
set_input_delay  {*}$outside -min 0            [get_ports {evict_credit evict_ack}]
set_output_delay {*}$outside -max $output_max [get_ports {evict_valid evict_addr[*] evict_data[*]}]
set_output_delay {*}$outside -min 0            [get_ports {evict_valid evict_addr[*] evict_data[*]}]

# Fill
set_input_delay  {*}$outside -max $input_max  [get_ports {fill_req_credit fill_rsp_valid fill_rsp_beat[*] fill_rsp_data[*]}]
set_input_delay  {*}$outside -min 0            [get_ports {fill_req_credit fill_rsp_valid fill_rsp_beat[*] fill_rsp_data[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {fill_req_valid fill_req_addr[*]}]
set_output_delay {*}$outside -min 0            [get_ports {fill_req_valid fill_req_addr[*]}]

# Reset and flush
set_input_delay  {*}$outside -max $input_max  [get_ports rst_n]
set_input_delay  {*}$outside -min 0            [get_ports rst_n]
set_output_delay {*}$outside -max $output_max [get_ports flush_done]
set_output_delay {*}$outside -min 0            [get_ports flush_done]

# Scan ports, held by scan_en in this mode, get budgets like the others,
# because hold repair after the clock tree leaves scan_en free
set_input_delay  {*}$outside -max $input_max  [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0            [get_ports {scan_out[*]}]
