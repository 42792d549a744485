# ----------------------------------------------------------------------------
# settings.tcl : top floorplan, grid and placement settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan, in um
# ----------------------------------------------------------------------------

set margin            10.0             ;# die edge to the slices, every side
set core_inset        2.16             ;# die edge to the rows, on the site and row grid
set min_row_width     5.0              ;# shortest row kept beside a slice
set channel           10.0             ;# between slices in a row, at least
set channel_max       12.0
set slice_grid        0.432            ;# sites (0.054) and M1 to M5 tracks (0.036, 0.048)
set aspect            2.0              ;# die width over height
set spine_halo        1.08             ;# slice edge to the first spine row
set spine_density     0.35             ;# the top's cells over the spine rows
set cell_growth       1.25             ;# repair added 14% at the first placement, the tree comes on top
set spine_nets        890              ;# nets across the spine's busiest cut, first placement
set spine_track_use   0.6              ;# share of the M4 and M6 tracks the spine buses may take

# Slices 0 to 3 stand in the north row, west to east, and 4 to 7 in the south
# row, so slice s sits in column s mod 4.
set slice_master      vbw_slice
set north_orient      R0
set south_orient      MX

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layers_hor    {M4 M6}
set pin_layers_ver    {M5 M7}
set pin_span_north    60.0             ;# raster link, centred over the middle channel
set pin_span_south    30.0             ;# AHB-Lite and the fabric clock and reset
set pin_corner_west   {1.0 9.0}        ;# clk_core and rst_core_n, above the die's corner

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width        0.018
set m5_strap          {0.12  0.072 5.4  0.300}   ;# width spacing pitch offset
set m6_strap          {0.288 0.096 5.4  0.513}
set m7_strap          {0.544 0.224 10.8 2.000}
set m8_strap          {1.6   0.4   21.6 4.000}
set m9_strap          {1.6   0.4   21.6 4.000}
set m6_m7_cut_pitch   {0.078 0.078}
set m8_m9_cut_pitch   {0.114 0.114}
set m8_resistance     8.4e-3           ;# ohm per square, extraction rules
set m9_resistance     8.9e-3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 32 to 34 take the top's clk_core flops and 35 its clk_fabric flops.
# Chains 0 to 31 run through the slices.
set scan_enable_port  scan_en
set sync_first_stage  *_sync.stage1*
set top_scan_chains {
  {scan_in[32] scan_out[32] clk_core}
  {scan_in[33] scan_out[33] clk_core}
  {scan_in[34] scan_out[34] clk_core}
  {scan_in[35] scan_out[35] clk_fabric}
}

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

set place_density     0.45
set tap_distance      25
set min_route_layer   M2
set max_route_layer   M7
set min_clock_layer   M4
