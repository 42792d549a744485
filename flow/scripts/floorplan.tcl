# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, taps, power grid and pins
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
open_stage 1_synth

# Outline
source $::env(LEVEL_DIR)/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer

# Macros and pin channels
source $::env(LEVEL_DIR)/macros.tcl

# Rows beside macros lose a halo, and rows shorter than the least width are
# removed, because a row too short for its own tap would leave cells
# beyond the tap distance.
set tap_cell TAPCELL_ASAP7_75t_[cell_suffix $flop_vt]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Power grid
source $::env(LEVEL_DIR)/pdn.tcl
global_connect
check_supply_pins

# Signal pins, placed after the grid so that they can step over its straps
source $::env(LEVEL_DIR)/pins.tcl

# Ties get their own cell each, next to their loads
set tie_suffix [cell_suffix $flop_vt]
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_$tie_suffix/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_$tie_suffix/H]

# Constraints must match and cover the design before placement starts
read_constraints $flow_sdc
check_constrained $stage_dir/reports/2_floorplan_check_setup.txt
check_macros

report_design_area
set out [open $stage_dir/reports/2_floorplan_outline.txt w]
puts $out [format "%-22s %s" die_um [lrange $die_area 2 3]]
puts $out [format "%-22s %.3f %.3f" core_um $core_width $core_height]
puts $out [format "%-22s %.1f" macro_area_um2 $macro_area]
puts $out [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $out [format "%-22s %.4f" start_utilization $start_utilization]
puts $out [format "%-22s %.3f" pin_channel_um $pin_channel]
close $out

save_stage 2_floorplan
