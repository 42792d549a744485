# ----------------------------------------------------------------------------
# cts.tcl : clock tree, post-tree repair and tree reports
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
open_stage_corners 3_place
read_constraints $flow_sdc
set_parasitic_rc
estimate_parasitics -placement
set reports $stage_dir/reports
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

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

# Sinks split in halves across their longer side until each part is small
# enough in count and in span
proc split_sinks {sinks count span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || ([llength $sinks] <= $count && $width <= $span && $height <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half   [expr {[llength $sinks] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [split_sinks [lrange $sorted $half end] $count $span]]
}

proc group_centre {group} {
  set count [llength $group]
  return [list [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double($count))}] \
    [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double($count))}]]
}

# Groups below the minimum join the nearest larger group within reach that
# stays within the sink count, and keep a gate of their own when none does.
# Without the count, one gate took 35 flops and its clock slew read 69.8 ps
# at TT against 60.
proc merge_groups {groups minimum reach count} {
  set large {}
  set small {}
  foreach group $groups {
    if {[llength $group] >= $minimum} {
      lappend large $group
    } else {
      lappend small $group
    }
  }
  foreach group $small {
    lassign [group_centre $group] x y
    set best -1
    set best_distance $reach
    set index 0
    foreach other $large {
      lassign [group_centre $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance && [llength $other] + [llength $group] <= $count} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best < 0} {
      lappend large $group
    } else {
      lset large $best [concat [lindex $large $best] $group]
    }
  }
  return $large
}

# Gates
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# The 55 synthesized gates clock up to 512 flops each, spread over up to
# 150 um. The builder gave each gate a subtree of three or four levels and
# padded every other branch to the deepest of them, which set the slice's
# insertion delay. Each gate is therefore cloned once for every group of up
# to gate_sinks flops within gate_span, placed at the centre of its group,
# and drives the group directly. The clones share clock, enable and test
# enable with their original, so that each flop keeps its enable.
set gate_master    [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set gate_sinks     24
set gate_span      16.0
set gate_group_min 6
set gated_nets {}
set gate_rows  {}
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach pin [$gated getITerms] {
    if {[$pin isOutputSignal]} continue
    lassign [$pin getAvgXY] found x y
    lappend sinks [list $pin $x $y]
  }
  set groups [split_sinks $sinks $gate_sinks [expr {round($gate_span * $dbu)}]]
  set index 0
  foreach group [merge_groups $groups $gate_group_min [expr {round($gate_span * $dbu)}] $gate_sinks] {
    if {$index == 0} {
      set copy $gate
      set net  $gated
    } else {
      set copy [odb::dbInst_create $block $gate_master [$gate getName]_$index]
      set net  [odb::dbNet_create $block [$gated getName]_$index]
      $net setSigType CLOCK
      foreach term {CLK ENA SE} {
        [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set pin [lindex $sink 0]
        $pin disconnect
        $pin connect $net
      }
    }
    lassign [group_centre $group] x y
    $copy setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    lappend gated_nets $net
    lappend gate_rows [format "%-64s %5d %8.1f %8.1f" [$copy getName] [llength $group] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr index
  }
}
set out [open $reports/4_cts_gates.txt w]
puts $out [join $gate_rows "\n"]
close $out

# Each SRAM clock pin gets a buffer of its own, placed beside the pin, which
# the builder balances like a gate. Hung on the register tree after it was
# built, the SRAMs were clocked up to 100 ps after the mean flop.
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set halo_dbu    [expr {round(($macro_halo + 1.0) * $dbu)}]
set core        [$block getCoreArea]
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin    [$inst findITerm clk]
  set clock  [$pin getNet]
  lassign [$pin getAvgXY] found x y
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set net    [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $clock
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro_box [$inst getBBox]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {max($x - $halo_dbu, [$core xMin])}]
  } else {
    set x [expr {min($x + $halo_dbu, [$core xMax] - [$sram_buffer getWidth])}]
  }
  $buffer setLocation $x [expr {min($y, [$core yMax] - [$sram_buffer getHeight])}]
  $buffer setPlacementStatus PLACED
  lappend gated_nets $net
  incr index
}

# The clones stretch the enable and test-enable nets across the slice
estimate_parasitics -placement
with_case_lifted $scan_enable_port {
  repair_design
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set gate_cells [standard_cells]

# The builder treats gates and SRAM buffers as macros with an insertion
# delay of their own, and leaves the nets behind them as they are
foreach net $gated_nets {
  cts::set_skip_clock_nets $net
}

# SLVT clock cells took about 45 ps off the insertion delay, for one point
# more of SLVT cells. BUFx8 leaves of 16 gates each took up to 56 ps, so the
# leaves are BUFx12f and drive at most 12 gates.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_buffer BUFx12f_ASAP7_75t_SL \
  -macro_clustering_size 12 -macro_clustering_max_diameter 40
repair_clock_nets

# The SRAM clock pins sit at the far edge of each macro, about 44 um from the
# nearest row, and were clocked up to 39 ps after the mean flop. An SRAM
# later than that mean by more than sram_lead_ps has its buffer fed from the
# net above its leaf.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sram_lead_ps 15.0
set flop_late {}
foreach pin [sta::all_registers -clock_pins] {
  if {[string match *u_macro/clk [sta::get_full_name $pin]]} continue
  lappend flop_late [get_property $pin arrival_max_rise]
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_late] / [llength $flop_late]}]
set sram_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  set feed   [[$buffer findITerm A] getNet]
  set leaf   [[$feed getFirstOutput] getInst]
  set late   [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  set moved  no
  if {$late - $flop_mean > $sram_lead_ps && [string match BUF* [[$leaf getMaster] getName]] &&
      [llength [$feed getITerms]] > 2} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    set moved yes
  }
  lappend sram_rows [format "%-46s %-16s %8.1f %s" [$inst getName] [$buffer getName] \
    [expr {$late - $flop_mean}] $moved]
}
set out [open $reports/4_cts_sram_feed.txt w]
puts $out [format "%-46s %-16s %8s %s" sram buffer after_ps moved]
puts $out [join $sram_rows "\n"]
close $out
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
corner_summary $reports/4_1_tree_timing.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The final legalization took up to 0.8 ps from paths that repair had left
# at zero, so repair aims 5 ps higher
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp
set setup_cells [standard_cells]

# Hold is repaired at SS and FF at once, with scan_en free so that the
# chains get buffers too. The 6 ps margin is kept for flat timing inside the top, where hold of a
# block can read up to 6 ps worse than the block alone.
set hold_margin_ps 6
with_case_lifted $scan_enable_port {
  repair_timing -hold -hold_margin $hold_margin_ps
}
set hold_cells [standard_cells]

# Legalizing 2,600 hold buffers took up to 11 ps from setup paths into the
# SRAMs, which a second setup repair on the legal placement wins back
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 2 -skip_last_gasp
set final_setup_cells [standard_cells]
detailed_placement
check_placement -verbose -report_file_name $reports/4_cts_violations.txt
estimate_parasitics -placement
check_constrained $reports/4_cts_check_setup.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

corner_summary $reports/4_cts_timing.txt
with_case_lifted $scan_enable_port {
  set shift_hold_ps [sta::format_time [sta::worst_slack_cmd min] 1]
}
set out [open $reports/4_cts_timing.txt a]
puts $out [format "%-11s %8s" shift_hold_ps $shift_hold_ps]
close $out

# Rising-edge latency of every flop and SRAM clock pin from the clock pin,
# late at SS and early at FF. The arrival at the pin itself is the delay of
# the SDC's driving cell, which the timing views leave out. OpenSTA gives no
# arrival property for a clock source, so it is read from a path report.
proc port_arrival {min_max scene} {
  tee -variable text [list report_checks -path_delay $min_max -scenes $scene \
    -format full_clock_expanded -digits 3]
  if {![regexp {[-0-9.]+\s+([-0-9.]+) \^ clk \(in\)} $text -> arrival]} {
    error "no arrival at the clock pin in the $scene path report"
  }
  return $arrival
}
set port_late  [port_arrival max SS]
set port_early [port_arrival min FF]
set rows {}
foreach pin [sta::all_registers -clock_pins] {
  lappend rows [list [expr {[get_property $pin arrival_max_rise] - $port_late}] \
    [expr {[get_property $pin arrival_min_rise] - $port_early}] [sta::get_full_name $pin]]
}
set rows       [lsort -real -decreasing -index 0 $rows]
set flop_rows  [lsearch -all -inline -not -glob -index 2 $rows *u_macro/clk]
set sram_rows  [lsearch -all -inline -glob -index 2 $rows *u_macro/clk]
set late       [lmap row $flop_rows {lindex $row 0}]
set early      [lmap row $flop_rows {lindex $row 1}]
set sram_late  [lmap row $sram_rows {lindex $row 0}]
set late_max   [tcl::mathfunc::max {*}$late]
set late_min   [tcl::mathfunc::min {*}$late]
set late_mean  [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
set out [open $reports/4_cts_latency.txt w]
puts $out [format "%-26s %8d"   "flop clock pins"           [llength $flop_rows]]
puts $out [format "%-26s %8.1f" "port arrival SS late ps"   $port_late]
puts $out [format "%-26s %8.1f" "port arrival FF early ps"  $port_early]
puts $out [format "%-26s %8.1f" "flop late max ps"          $late_max]
puts $out [format "%-26s %8.1f" "flop late mean ps"         $late_mean]
puts $out [format "%-26s %8.1f" "flop late min ps"          $late_min]
puts $out [format "%-26s %8.1f" "flop late spread ps"       [expr {$late_max - $late_min}]]
puts $out [format "%-26s %8.1f" "flop early min ps"         [tcl::mathfunc::min {*}$early]]
puts $out [format "%-26s %8.1f" "SRAM late max ps"          [tcl::mathfunc::max {*}$sram_late]]
puts $out [format "%-26s %8.1f" "SRAM late min ps"          [tcl::mathfunc::min {*}$sram_late]]
puts $out ""
puts $out "SRAM clock pins, SS late and FF early"
foreach row $sram_rows {
  puts $out [format "  %8.1f %8.1f  %s" {*}$row]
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
    "gate clones, enables"   $placed_cells $gate_cells \
    "clock tree"             $gate_cells   $tree_cells \
    "setup repair"           $tree_cells   $setup_cells \
    "hold repair"            $setup_cells  $hold_cells \
    "setup after legalizing" $hold_cells   $final_setup_cells] {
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
puts [exec head -11 $reports/4_cts_latency.txt]

save_stage 4_cts
