# ----------------------------------------------------------------------------
# views.tcl : top abstract LEF and Liberty timing views
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
set view $::env(VIEW)
set file $::env(VIEW_FILE)
set view_db 6_final
if {[info exists ::env(VIEW_DB)]} { set view_db $::env(VIEW_DB) }
set view_spef $stage_dir/$view_db.spef
if {[info exists ::env(VIEW_SPEF)]} { set view_spef $::env(VIEW_SPEF) }

# The routing stages load the slice's SS and FF views only, so a TT view
# reads the slice's TT view named here
if {$view eq "tt"} {
  proc kit_liberty {corner} {
    return [concat [kit_cell_liberty $corner] $::env(TOP_VIEW_LIB_TT)]
  }
}

# Abstract LEF: outline, pins and obstructions
if {$view eq "lef"} {
  read_db $stage_dir/$view_db.odb
  write_abstract_lef -bloat_occupied_layers $file
  exit
}

# Timing view of one corner. With several corners loaded, every view would
# get the slow corner's clock-to-output.
set timing_corners [list [string toupper $view]]
open_stage_corners $view_db

# write_timing_model adds the input driver's delay to every arc, so the
# constraints are read from a copy without set_driving_cell. A driver that
# still reaches the written constraints stops the view.
set view_sdc $stage_dir/reports/view_$view.sdc
set source [open $flow_sdc]
set out    [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      error "views: set_driving_cell continues over several lines in $flow_sdc"
    }
    continue
  }
  puts $out $line
}
close $source
close $out

set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]
read_spef $view_spef

set written_sdc $stage_dir/reports/view_${view}_written.sdc
write_sdc $written_sdc
if {[regexp -line {^\s*set_driving_cell\s} [exec cat $written_sdc]]} {
  error "views: the constraints still set a driving cell, see $written_sdc"
}
write_timing_model -library_name ${design}_$view -cell_name $design $file
