# ----------------------------------------------------------------------------
# detail_place.tcl : repair, legalization and placed timing
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
open_stage 3_1_global_place
read_constraints $flow_sdc
set_parasitic_rc
estimate_parasitics -placement
set reports $stage_dir/reports

# Slew, capacitance and fanout
with_case_lifted $scan_enable_port {
  repair_design
}
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
timing_summary $reports/3_2_repair_design_timing.txt

# Setup repair at placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_last_gasp
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Legality
check_macros
check_placement -verbose -report_file_name $reports/3_place_violations.txt
check_constrained $reports/3_place_check_setup.txt

# Placed timing at the slow corner
timing_summary $reports/3_place_timing.txt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 > $reports/3_place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold_paths.txt
report_design_area
report_cell_usage -file $reports/3_place_cell_usage.txt
vt_shares $reports/3_place_vt.txt
puts [exec cat $reports/3_place_timing.txt]

save_stage 3_place
