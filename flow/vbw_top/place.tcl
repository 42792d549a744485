# ----------------------------------------------------------------------------
# place.tcl : global placement, repair and detailed placement
# ----------------------------------------------------------------------------

set stage       $::env(TOP_STAGE)
set inputs      {global 2_2_pdn repair 3_1_global detail 3_2_repair}
set stage_input $::env(TOP_DIR)/[dict get $inputs $stage].odb
source $::env(TOP_SCRIPTS)/load.tcl
source $::env(TOP_SCRIPTS)/checks.tcl
source $::env(TOP_SCRIPTS)/report.tcl

set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

switch $stage {
  global {
    # Pins first follow the unplaced cells, then the placed ones
    global_placement -skip_io -density $place_density
    source $::env(TOP_SCRIPTS)/pins.tcl
    global_placement -timing_driven -density $place_density

    # Top chains by location
    set stage_dir   $::env(TOP_DIR)
    set scan_chains $top_scan_chains
    source $::env(TOP_SHARED)/scan_stitch.tcl
    source $::env(TOP_SCRIPTS)/scan_ports.tcl
    source $::env(TOP_SCRIPTS)/lockups.tcl

    estimate_parasitics -placement
    report_stage 3_1_global
    write_db $::env(TOP_DIR)/3_1_global.odb
  }
  repair {
    # Margins and channels open for port buffers and repeaters
    foreach blockage [[ord::get_db_block] getBlockages] {
      odb::dbBlockage_destroy $blockage
    }

    estimate_parasitics -placement
    report_stage 3_2_before_repair
    # Buffering and repair pass over nets under case analysis, so the scan
    # enable is freed for them.
    unset_case_analysis [get_ports $scan_enable_port]
    buffer_ports -inputs -outputs
    repair_design
    set_case_analysis 0 [get_ports $scan_enable_port]
    estimate_parasitics -placement
    report_stage 3_2_repair
    write_db $::env(TOP_DIR)/3_2_repair.odb
  }
  detail {
    # The session that legalizes keeps the wire estimates from before the
    # moves, so the placed timing is reported from a fresh session (paths.tcl).
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    check_slices
    check_constraints
    write_db $::env(TOP_DIR)/3_3_detail.odb
  }
}
