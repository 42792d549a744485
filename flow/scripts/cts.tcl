# ----------------------------------------------------------------------------
# cts.tcl : clock tree, post-tree repair and tree reports
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
open_stage 3_place
read_constraints $flow_sdc
set_parasitic_rc
estimate_parasitics -placement
set reports $stage_dir/reports
set block   [ord::get_db_block]

# Standard cells and their areas in um2, by instance name
proc standard_cells {} {
  set scale [expr {double([$::block getDbUnitsPerMicron]) ** 2}]
  set cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    dict set cells [$inst getName] [expr {[$master getWidth] * [$master getHeight] / $scale}]
  }
  return $cells
}

proc added_cells {before after} {
  set count 0
  set area  0.0
  dict for {name cell_area} $after {
    if {[dict exists $before $name]} continue
    incr count
    set area [expr {$area + $cell_area}]
  }
  return [list $count $area]
}

proc total_area {cells} {
  return [tcl::mathop::+ 0.0 {*}[dict values $cells]]
}

set placed_cells [standard_cells]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, apart from the flops
# that exchange data with them. The SRAM clock pins are taken off the clock
# net here and hung on the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_pins $pin
  $pin disconnect
}

# Every gated branch passes one clock gate, and the synthesized ICGx1 in RVT
# took 35 to 50 ps to drive the root buffer of its subtree
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable

# Leaf nets of the ungated tree, found by walking buffers down from the port.
# Dummy loads are buffers without an output net.
set leaf_nets {}
set pending   [list [$block findNet clk]]
while {[llength $pending]} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set drives_flops 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set master [[$pin getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[[$pin getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set drives_flops 1
    }
  }
  if {$drives_flops && [$net getName] ne "clk"} {
    lappend leaf_nets $net
  }
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# above the leaf buffer nearest that pin. Hung straight on leaves, four raw
# row SRAMs shared one leaf over 110 um of wire and were clocked up to 240 ps
# after its flops.
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set halo_dbu    [expr {round(($macro_halo + 1.0) * [$block getDbUnitsPerMicron])}]
set core        [$block getCoreArea]
set hung {}
foreach pin $sram_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach net $leaf_nets {
    lassign [[$net getFirstOutput] getAvgXY] found bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]

  set name   [[$pin getInst] getName]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_[llength $hung]]
  set net    [odb::dbNet_create $block clknet_sram_[llength $hung]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro_box [[$pin getInst] getBBox]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {max($x - $halo_dbu, [$core xMin])}]
  } else {
    set x [expr {min($x + $halo_dbu, [$core xMax] - [$sram_buffer getWidth])}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend hung [format "%-50s %-40s %8.2f" $name [$feed getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
set out [open $reports/4_cts_sram_leaves.txt w]
puts $out [join $hung "\n"]
close $out

repair_clock_nets
set tree_cells [standard_cells]

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival, which exists only once
# the tree is built, so the constraints are read a second time. Parasitics
# must be estimated after the clocks are propagated, because an estimate made
# with ideal clocks read the tree's latencies 70 to 95 ps short.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
timing_summary $reports/4_1_tree_timing.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
set setup_cells [standard_cells]

# Hold is repaired with scan_en free, so that the chains get buffers too.
# The 6 ps margin is kept for flat timing inside the top, where hold of a
# block can read up to 6 ps worse than the block alone.
set hold_margin_ps 6
with_case_lifted $scan_enable_port {
  repair_timing -hold -hold_margin $hold_margin_ps
}
set hold_cells [standard_cells]

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose -report_file_name $reports/4_cts_violations.txt
estimate_parasitics -placement
check_constrained $reports/4_cts_check_setup.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

timing_summary $reports/4_cts_timing.txt
with_case_lifted $scan_enable_port {
  set shift_hold_ps [sta::format_time [sta::worst_slack_cmd min] 1]
}
set out [open $reports/4_cts_timing.txt a]
puts $out [format "%-8s %s" shift_hold_ps $shift_hold_ps]
close $out

# Rising-edge latency of every flop and SRAM clock pin, late and early
set rows {}
foreach pin [sta::all_registers -clock_pins] {
  lappend rows [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
    [sta::get_full_name $pin]]
}
set rows       [lsort -real -decreasing -index 0 $rows]
set late       [lmap row $rows {lindex $row 0}]
set early      [lmap row $rows {lindex $row 1}]
set late_max   [tcl::mathfunc::max {*}$late]
set late_min   [tcl::mathfunc::min {*}$late]
set early_min  [tcl::mathfunc::min {*}$early]
set out [open $reports/4_cts_latency.txt w]
puts $out [format "%-22s %8d"   "clock pins"            [llength $rows]]
puts $out [format "%-22s %8.1f" "late latency max ps"   $late_max]
puts $out [format "%-22s %8.1f" "late latency min ps"   $late_min]
puts $out [format "%-22s %8.1f" "early latency min ps"  $early_min]
puts $out [format "%-22s %8.1f" "late spread ps"        [expr {$late_max - $late_min}]]
puts $out ""
puts $out "SRAM clock pins"
foreach row $rows {
  if {[string match *u_macro/clk [lindex $row 2]]} {
    puts $out [format "  %8.1f %8.1f  %s" {*}$row]
  }
}
puts $out ""
puts $out "Every clock pin, latest first"
foreach row $rows {
  puts $out [format "  %8.1f %8.1f  %s" {*}$row]
}
close $out

report_clock_latency -clocks clk_core > $reports/4_cts_skew.txt
report_clock_skew -setup -digits 1 >> $reports/4_cts_skew.txt
report_clock_skew -hold  -digits 1 >> $reports/4_cts_skew.txt
report_cts -out_file $reports/4_cts_tree.txt

# Cells added by each step, against the standard-cell area
set final_cells [standard_cells]
set out [open $reports/4_cts_cells.txt w]
puts $out [format "%-26s %8s %10s" step cells area_um2]
foreach {step before after} [list \
    "clock tree"   $placed_cells $tree_cells \
    "setup repair" $tree_cells   $setup_cells \
    "hold repair"  $setup_cells  $hold_cells] {
  puts $out [format "%-26s %8d %10.1f" $step {*}[added_cells $before $after]]
}
set hold_area [lindex [added_cells $setup_cells $hold_cells] 1]
puts $out [format "%-26s %8d %10.1f" "standard cells after tree" [dict size $final_cells] \
  [total_area $final_cells]]
puts $out [format "%-26s %19.2f%%" "hold buffer share" [expr {100.0 * $hold_area / [total_area $final_cells]}]]
close $out

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 > $reports/4_cts_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_cts_hold_paths.txt
report_cell_usage -file $reports/4_cts_cell_usage.txt
vt_shares $reports/4_cts_vt.txt
foreach file {4_cts_timing 4_cts_cells} {
  puts [exec cat $reports/$file.txt]
}
puts [exec head -6 $reports/4_cts_latency.txt]

save_stage 4_cts
