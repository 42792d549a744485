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
read_constraints $flow_sdc
set_parasitic_rc
estimate_parasitics -placement
write_timing_model -library_name ${design}_$view -cell_name $design $file
