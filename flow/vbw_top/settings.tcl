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
set m7_strap          {0.544 0.224 5.4  2.000}
# M8 and M9 straps keep 1 um between a VDD and a VSS strap: the deck wants
# 1000 nm beside an edge of 1000 nm or more (M8.S.8, M9.S.8), and 0.4 um
# broke it along every strap pair of top_route_07 (signoff_top_04).
# Sign-off reads M7 to M9 at 0.401 ohm a square, and with 1.6 um straps at
# 21.6 um (M7: 0.544 um at 10.8 um) the top dropped 3.90% (VDD) and 2.96%
# (VSS) at the slices' pins against 2% (signoff_top_04); its largest
# currents ran 5 mA through 7 um of M8 from a bump's strap towards a slice
# centre. M8 and M9 take the kit's widest strap (2 um, the technology's
# maximum) at half the pitch, and M7 repeats every 5.4 um, which halves
# the M7 run from a slice pin to the nearest M8 strap and doubles the M6 to
# M7 cuts on the slice pins. M8 and M9 keep one pitch, since the bumps sit on
# every fourth strap of both (flow/vbw_top/bumps.tcl).
set m8_strap          {2.0   1.0   10.8 4.000}
set m9_strap          {2.0   1.0   10.8 4.000}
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
