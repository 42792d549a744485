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

  # The abstract blocks the routing layers only as far as the block's shapes
  # reach at this stage, and detailed routing later puts wires into the
  # margin outside the core. The top, built on an earlier view, laid a
  # supply strap over such a wire (an LVS short into slice 3). Every view
  # therefore blocks the routing layers over the whole outline.
  set die    [[ord::get_db_block] getDieArea]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set top    [string range $max_route_layer 1 end]
  set rect   [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set in     [open $file]
  set lines  [split [read $in] "\n"]
  close $in
  set out    {}
  set inside 0
  set skip   0
  set widened 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
      set skip 0
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set skip [expr {[regexp {^M(\d+)$} $layer -> level] && $level <= $top}]
      if {$skip} {
        lappend out $line $rect
        incr widened
        continue
      }
    } elseif {$skip && [regexp {^\s*(RECT|POLYGON)\s} $line]} {
      continue
    }
    lappend out $line
  }
  if {$widened != $top} {
    error "abstract: $widened of $top routing layers found in the obstructions of $file"
  }
  set handle [open $file w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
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
