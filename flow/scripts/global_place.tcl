# ----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement and scan stitching
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
open_stage 2_floorplan
read_constraints $flow_sdc
set_parasitic_rc

# Synthesis buffers go, so that the placer and the resizer start clean
remove_buffers

# Placement at the slow corner
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1 \
  -force_center_initial_place

# Chains by location, then the port buffers, which must see the stitched
# scan ports
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
estimate_parasitics -placement
with_case_lifted $scan_enable_port {
  buffer_ports
}
estimate_parasitics -placement

check_constrained $stage_dir/reports/3_1_check_setup.txt
report_worst_slack -max
report_tns
save_stage 3_1_global_place
