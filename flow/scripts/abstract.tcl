# ----------------------------------------------------------------------------
# abstract.tcl : abstract LEF and Liberty timing views
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
set view $::env(VIEW)
set file $::env(VIEW_FILE)

# Abstract LEF: outline, pins and obstructions
if {$view eq "lef"} {
  read_db $stage_dir/$::env(VIEW_DB).odb
  write_abstract_lef -bloat_occupied_layers $file
  exit
}

# Timing view of one corner. With several corners loaded, every view would
# get the slow corner's clock-to-output. The constraints leave out the input
# driver, whose delay write_timing_model would add to every arc.
set corner [string toupper $view]
open_stage $::env(VIEW_DB) $corner
set ::timing_view 1

# A slice with its own tree is timed on it, and a routed one on its
# extracted parasitics
set tree_built [expr {![string match {[23]_*} $::env(VIEW_DB)]}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_constraints $flow_sdc
set_parasitic_rc

# Before the clock tree a clock gate drives hundreds of flops on one net, and
# the view would carry a clock tree path of 1.5 ns. A trial tree is built in
# this session only, so the view carries an estimate of the slice insertion.
if {!$tree_built} {
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
}
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$view -cell_name $design $file
