# ----------------------------------------------------------------------------
# vbw_top_shift.sdc : top level, scan shift mode (ps, fF)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period     10000
set fabric_period   10000

create_clock -name clk_core   -period $core_period   [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan enable held for shifting, so every scan flop takes SI and every
# clock gate passes its clock
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Port delays count from the registers' mean clock arrival
set core   [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# ----------------------------------------------------------------------------
# Raster link, clk_core, every port 2000 in this mode
# ----------------------------------------------------------------------------

set rast_in  [get_ports {rast_valid rast_data[*]}]
set rast_out [get_ports rast_ready]
set_input_delay  {*}$core -max 2000 $rast_in
set_input_delay  {*}$core -min 0    $rast_in
set_output_delay {*}$core -max 2000 $rast_out
set_output_delay {*}$core -min 0    $rast_out

# ----------------------------------------------------------------------------
# L2 write port, clk_core
# ----------------------------------------------------------------------------

set l2w_in  [get_ports l2w_ready]
set l2w_out [get_ports {l2w_valid l2w_addr[*] l2w_data[*]}]
set_input_delay  {*}$core -max 2000 $l2w_in
set_input_delay  {*}$core -min 0    $l2w_in
set_output_delay {*}$core -max 2000 $l2w_out
set_output_delay {*}$core -min 0    $l2w_out

# ----------------------------------------------------------------------------
# L2 read port, clk_core
# ----------------------------------------------------------------------------

set l2r_in  [get_ports {l2r_req_ready l2r_rsp_valid l2r_rsp_tag[*] l2r_rsp_data[*]}]
set l2r_out [get_ports {l2r_req_valid l2r_req_addr[*] l2r_req_tag[*] l2r_rsp_ready}]
set_input_delay  {*}$core -max 2000 $l2r_in
set_input_delay  {*}$core -min 0    $l2r_in
set_output_delay {*}$core -max 2000 $l2r_out
set_output_delay {*}$core -min 0    $l2r_out

# ----------------------------------------------------------------------------
# AHB-Lite, clk_fabric
# ----------------------------------------------------------------------------

set ahb_in  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                        ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay  {*}$fabric -max 2000 $ahb_in
set_input_delay  {*}$fabric -min 0    $ahb_in
set_output_delay {*}$fabric -max 2000 $ahb_out
set_output_delay {*}$fabric -min 0    $ahb_out

# ----------------------------------------------------------------------------
# Scan ports, chain 35 on clk_fabric and the rest on clk_core
# ----------------------------------------------------------------------------

set core_chains {}
for {set chain 0} {$chain < 35} {incr chain} { lappend core_chains $chain }
set scan_core_in    [get_ports [concat scan_en [lmap chain $core_chains { string cat scan_in\[ $chain \] }]]]
set scan_core_out   [get_ports [lmap chain $core_chains { string cat scan_out\[ $chain \] }]]
set scan_fabric_in  [get_ports {scan_in[35]}]
set scan_fabric_out [get_ports {scan_out[35]}]
set_input_delay  {*}$core   -max 2000 $scan_core_in
set_input_delay  {*}$core   -min 0    $scan_core_in
set_output_delay {*}$core   -max 2000 $scan_core_out
set_output_delay {*}$core   -min 0    $scan_core_out
set_input_delay  {*}$fabric -max 2000 $scan_fabric_in
set_input_delay  {*}$fabric -min 0    $scan_fabric_in
set_output_delay {*}$fabric -max 2000 $scan_fabric_out
set_output_delay {*}$fabric -min 0    $scan_fabric_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset pin reaches flops only through two-flop synchronizers, which
# sample it as data because no ASAP7 scan flop has an asynchronous reset.
# The logic behind a pin therefore enters reset two clock edges after the
# pin falls, and until then the pin forces the outputs of its ports through
# logic.

# rst_core_n may fall and rise at any time relative to clk_core, so its path
# to the clk_core synchronizer has no hold check and is bounded to one
# clk_core period. The zero input delay only starts its paths, on the ideal
# edge: from the mean arrival the bound would also carry the tree's latency
# at the launch.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# The fall of rst_core_n forces rast_ready, l2w_valid, l2r_req_valid and
# l2r_rsp_ready low, from the southwest corner to the north and east edges.
# The pin stays low for three clk_core cycles at least, so two periods, less
# the output budget, bound these paths. Its rise changes no output, because
# the registers behind them stay in reset for two more edges.
set reset_gated [get_ports {rast_ready l2w_valid l2r_req_valid l2r_rsp_ready}]
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports rst_core_n] -to $reset_gated

# rst_fabric_n falls at any time and rises on a clk_fabric edge, as HRESETn
# does. Its fall forces ahb_hreadyout to 1 and ahb_hresp and ahb_hrdata to 0.
# Its rise drops ahb_hreadyout until the synchronized reset ends, and the
# master samples that at the next clk_fabric edge, so the pin is a clocked
# input with the budget of ports outside the named interfaces, and its rise
# keeps the hold check into the AHB outputs.
set fabric_reset [get_ports rst_fabric_n]
set_input_delay {*}$fabric -max 2000 $fabric_reset
set_input_delay {*}$fabric -min 0   $fabric_reset

# The fall is asynchronous. One clk_fabric period from the ideal edge, since
# the bound ignores clock latency, less the input budget and the output budget
# at the AHB outputs, bounds it, without a hold check.
set_max_delay $fabric_period -ignore_clock_latency -fall_from $fabric_reset
set_false_path -hold -fall_from $fabric_reset

# Both edges also reach the clk_fabric synchronizer and the clk_core one of
# the command handshake, to which even the rise is asynchronous. These paths
# keep the bound of one clk_fabric period, without a hold check.
set fabric_reset_syncs [get_pins {u_fabric_reset_sync.*stage1*/D u_fabric_reset_core_sync.*stage1*/D}]
set_max_delay $fabric_period -ignore_clock_latency -rise_from $fabric_reset -to $fabric_reset_syncs
set_false_path -hold -rise_from $fabric_reset -to $fabric_reset_syncs

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

set sync_inputs [get_pins {*_sync.stage1*/D}]
set held_config [get_cells {u_cdc_config.held_config*}]

# Single-bit handshake and status signals cross into two-flop synchronizers,
# whose first stage may go metastable. Their delay is bounded to one clk_core
# period, like that of the configuration data below.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to $sync_inputs
set_false_path -hold -from [get_clocks clk_fabric] -to $sync_inputs
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $sync_inputs
set_false_path -hold -from [get_clocks clk_core] -to $sync_inputs

# The held configuration changes only as a handshake opens, and the core copies
# it only after seeing that handshake's synchronized request or acknowledge,
# two clk_core cycles or more later. One clk_core period keeps it ahead.
set_max_delay $core_period -ignore_clock_latency -from $held_config -to [get_clocks clk_core]
set_false_path -hold -from $held_config -to [get_clocks clk_core]
