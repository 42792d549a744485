# ----------------------------------------------------------------------------
# settings.tcl : vbw_slice flow settings by stage
# ----------------------------------------------------------------------------

set design            vbw_slice
set macro_masters     {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set top_parameters    {LANES 16}
set vt_list           {LVT RVT SLVT}
set flop_vt           LVT
set dont_use          {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set clock_period_ps   943
set slvt_share_max    0.32

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable_port  scan_en
set sync_first_stage  *u_sync.stage1*       ;# never the last flop of a chain
set scan_chains {
  {scan_in[0] scan_out[0] clk_core}
  {scan_in[1] scan_out[1] clk_core}
  {scan_in[2] scan_out[2] clk_core}
  {scan_in[3] scan_out[3] clk_core}
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set flow_sdc          constraints/vbw_slice_func.sdc
set clock_wire_layer  M5

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization       0.52
set utilization_tol   0.01
set core_margin       2.16                  ;# rows (0.27) and M4 tracks (0.048) both divide it
set macro_halo        2.0
set pin_channel       9.9                   ;# target before the width is rounded
set frozen_core_size  {200.448 172.800}     ;# die 204.768 x 177.120, frozen at RTL freeze
set spine_height      60.0                  ;# top spine that the slice outline must leave
set min_row_width     14.0
set min_route_layer   M2
set max_route_layer   M6
set top_supply_layer  M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.60
set setup_margin_ps   0

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# The routed slice read up to 56 ps of setup worse than its global route
# (slice_route_02), and 39 ps on the encoder's record select, which missed by
# 6.8 ps at a 30 ps margin (slice_route_04). Input hold at sign-off read 17 ps
# below the global route's figure there (fill_rsp_data, FF). The long
# scan-enable nets broke the slew limit once routed. The hold margin also
# covers flat timing inside the top, where a block's hold reads up to 6 ps
# worse than the block alone.
set route_setup_margin_ps 50
set route_slew_margin     20
set hold_margin_ps        22
