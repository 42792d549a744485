# ----------------------------------------------------------------------------
# eco_finish.tcl : fill, views and timing of the ECO database
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source [file dirname [info script]]/banned.tcl
set eco_kit $::env(ECO_KIT)
open_stage_corners 7_5_eco_vt
set reports $stage_dir/reports
set block   [ord::get_db_block]

# A level may add its own figures in eco/DESIGN.tcl
if {[file exists [file dirname [info script]]/$design.tcl]} {
  source [file dirname [info script]]/$design.tcl
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set fillers {}
foreach vt $vt_list {
  lappend fillers FILLER_ASAP7_75t_[cell_suffix $vt] FILLERxp5_ASAP7_75t_[cell_suffix $vt]
}
filler_placement $fillers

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
check_placement -verbose -report_file_name $reports/7_6_violations.txt

set scale    [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set row_area 0.0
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
if {abs($row_area - $cell_area) > 0.01} {
  error [format "rows hold %.3f um2 more than their cells after fill" [expr {$row_area - $cell_area}]]
}

# ----------------------------------------------------------------------------
# ECO database and views
# ----------------------------------------------------------------------------

set banned [read_banned $eco_kit/banned.txt]
set banned_final [write_banned_report $reports/7_6_banned.txt [banned_instances $block $banned]]
if {$banned_final > 0} {
  error "$banned_final banned instances in the ECO database, see $reports/7_6_banned.txt"
}

save_stage 7_eco_final
write_def $stage_dir/7_eco_final.def
write_verilog -remove_cells {FILLER*} $stage_dir/7_eco_final.v

# ----------------------------------------------------------------------------
# Extraction with the updated rules
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $eco_kit/rcx_patterns.rules
write_spef $stage_dir/7_eco_final.spef

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
  read_spef -corner $corner $stage_dir/7_eco_final.spef
}
check_constrained $reports/7_6_check_setup.txt

corner_summary $reports/7_6_timing.txt
with_case_lifted $scan_enable_port {
  set shift_hold_ps [sta::format_time [sta::worst_slack_cmd min] 1]
}
set out [open $reports/7_6_timing.txt a]
puts $out [format "%-16s %8s" "shift hold ps" $shift_hold_ps]
if {[info procs eco_level_summary] ne ""} {
  eco_level_summary $out final
}
close $out

foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 20 \
    -fields {slew capacitance fanout} -digits 1 > $reports/7_6_setup_paths_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 20 \
    -digits 1 > $reports/7_6_hold_paths_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/7_6_electrical.txt
report_clock_skew -setup -digits 1 >  $reports/7_6_skew.txt
report_clock_skew -hold  -digits 1 >> $reports/7_6_skew.txt
tee -quiet -file $reports/7_6_area.txt report_design_area
report_cell_usage -file $reports/7_6_cell_usage.txt
vt_shares $reports/7_6_vt.txt
puts [exec cat $reports/7_6_timing.txt]
