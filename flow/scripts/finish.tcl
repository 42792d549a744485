# ----------------------------------------------------------------------------
# finish.tcl : fill, final views, extraction and final timing
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl

# A level with a repair stage after routing names it in FINAL_SOURCE
set final_source 5_2_route
if {[info exists ::env(FINAL_SOURCE)]} {
  set final_source $::env(FINAL_SOURCE)
}
open_stage_corners $final_source
set reports $stage_dir/reports
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires above them. The placer fills each gap with the
# threshold voltage of its neighbours, so every flavour is offered, and the
# half-site filler closes one-site gaps.
set fillers {}
foreach vt $vt_list {
  lappend fillers FILLER_ASAP7_75t_[cell_suffix $vt] FILLERxp5_ASAP7_75t_[cell_suffix $vt]
}
filler_placement $fillers

# global_connect passes over dont-touch cells, such as the top's trunk
# buffers, so their supply pins are joined with the mark lifted
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
check_placement -verbose -report_file_name $reports/6_final_violations.txt

# Every site of every row must now hold a cell
set scale     [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set row_area  0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / $scale}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $scale}]
}
set unfilled [expr {$row_area - $cell_area}]
if {abs($unfilled) > 0.01} {
  error [format "rows hold %.3f um2 more than their cells after fill" $unfilled]
}

# ----------------------------------------------------------------------------
# Final database and views
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
save_stage 6_final
write_def $stage_dir/6_final.def
write_verilog -remove_cells {FILLER*} $stage_dir/6_final.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The platform's extraction rules hold one RC corner, so one SPEF serves
# both timing corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/6_final.spef

# ----------------------------------------------------------------------------
# Final timing
# ----------------------------------------------------------------------------

# The constraints come first, since a load set after read_spef is timed
# wrongly until the SPEF is read again. Each corner reads the SPEF itself,
# because a single read left the fast corner's hold 6 ps off.
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
  read_spef -corner $corner $stage_dir/6_final.spef
}
check_constrained $reports/6_final_check_setup.txt

corner_summary $reports/6_final_timing.txt
with_case_lifted $scan_enable_port {
  set shift_hold_ps [sta::format_time [sta::worst_slack_cmd min] 1]
}
set out [open $reports/6_final_timing.txt a]
puts $out [format "%-16s %8s" "shift hold ps" $shift_hold_ps]
close $out

foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 20 \
    -fields {slew capacitance fanout} -digits 1 > $reports/6_final_setup_paths_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 20 \
    -digits 1 > $reports/6_final_hold_paths_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/6_final_electrical.txt
report_clock_skew -setup -digits 1 >  $reports/6_final_skew.txt
report_clock_skew -hold  -digits 1 >> $reports/6_final_skew.txt
tee -quiet -file $reports/6_final_area.txt report_design_area
report_cell_usage -file $reports/6_final_cell_usage.txt
vt_shares $reports/6_final_vt.txt
puts [exec cat $reports/6_final_timing.txt]
