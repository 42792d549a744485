# ----------------------------------------------------------------------------
# cts.tcl : top clock trunk, H-tree, leaf trees and repair
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(TOP_SCRIPTS)/tree.tcl
set top_dir $::env(TOP_DIR)
set reports $top_dir/reports
set started [clock seconds]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# A BUFx16f SLVT stage on the double-width rule took 31, 29 and 28 ps per
# 100 um at 120, 150 and 180 um spacing (SS, placement estimate). BUFx24 was
# no faster, and the LVT buffer was 17% slower.
set trunk_buffer      BUFx16f_ASAP7_75t_SL
set trunk_segment     180.0            ;# um between trunk and H-tree buffers, at most
set trunk_ndr         clock_trunk
set region_buffer     BUFx12f_ASAP7_75t_SL
set pad_buffer        BUFx2_ASAP7_75t_L
set pad_stage_ps      13.0             ;# first guess of one pad at SS
set pad_rounds        3
set tree_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set tree_root_buffer  BUFx12f_ASAP7_75t_SL
set gate_master       ICGx5_ASAP7_75t_L
set gate_sinks        24               ;# registers a gate clone drives, at most
set gate_span         16.0             ;# um, largest side of a clone's group
set clock_wire_layer  M6
set trunk_clock_layer M6               ;# lowest layer of clock nets that drive no register, as in routing
set hold_margin_ps    6

# ----------------------------------------------------------------------------
# Session, slow and fast corners
# ----------------------------------------------------------------------------

define_corners ss ff
read_lef $::env(TOP_TECH_LEF)
foreach lef $::env(TOP_CELL_LEFS) { read_lef $lef }
read_lef $::env(TOP_VIEW_LEF)
source $::env(TOP_PLATFORM)/liberty_suppressions.tcl
foreach lib $::env(TOP_LIBS_SS) { read_liberty -corner ss $lib }
foreach lib $::env(TOP_LIBS_FF) { read_liberty -corner ff $lib }
read_db $top_dir/3_3_detail.odb

# Clock wires are estimated on M6, the trunk's layer. The estimate reads the
# trunk's double width from its rule and halves the resistance.
set_parasitic_rc
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10

read_top_sdc $::env(TOP_SDC)
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $trunk_clock_layer-$max_route_layer

set block [ord::get_db_block]
set placed_cells [standard_cells]

# ----------------------------------------------------------------------------
# Slice clock pins and the spine
# ----------------------------------------------------------------------------

# Slice s stands in column s mod 4, north row first
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  regexp {(\d+)\D*$} [$inst getName] -> index
  dict set slice_pins $index [$inst findITerm clk]
}
set column_x {}
set pin_y    {}
for {set column 0} {$column < 4} {incr column} {
  lassign [[dict get $slice_pins $column] getAvgXY] - north_x north_y
  lassign [[dict get $slice_pins [expr {$column + 4}]] getAvgXY] - south_x south_y
  if {$north_x != $south_x} {
    error "cts: the clock pins of column $column stand at x [to_um $north_x] and [to_um $south_x]"
  }
  lappend column_x [to_um $north_x]
  lappend pin_y [to_um $north_y] [to_um $south_y]
}
set spine_y [expr {([tcl::mathfunc::max {*}$pin_y] + [tcl::mathfunc::min {*}$pin_y]) / 2}]

set core_x0  [to_um [[$block getCoreArea] xMin]]
set root_box [[$block findBTerm clk_core] getBBox]
set root_y   [to_um [expr {([$root_box yMin] + [$root_box yMax]) / 2}]]

# Sinks of clk_core other than the slices, and the clock gates of both clocks
set core_net [$block findNet clk_core]
set sinks {}
foreach iterm [$core_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} { lappend sinks $iterm }
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}

# ----------------------------------------------------------------------------
# Trunk and H-tree
# ----------------------------------------------------------------------------

# The first trunk buffer stands in the margin rows beside the corner pin, so
# that the port's driver sees only a few microns of wire. The trunk then
# rises along the west margin to the spine and runs along it to the centre.
set tree_insts {}
set tree_nets  [list $core_net]
set west_x   [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_x   [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]
set trunk_x  [expr {$core_x0 + 1.0}]

set entry  [tree_buffer clk_core_entry $trunk_x $root_y $core_net]
set centre [tree_run $entry clk_core_trunk clk_core_centre [list [list $trunk_x $spine_y] [list $centre_x $spine_y]]]

# The H-tree runs from the centre to the two halves and on to the four column
# nodes, each of which drives its two slice pins. The top's own sinks are
# tapped at the column node's input, one stage ahead of the slice pins,
# because their leaf trees and clock gates take longer than the wire to a pin.
set column_nodes {}
set column_taps  {}
foreach {side half_x} [list west $west_x east $east_x] {
  set half [tree_run $centre clk_core_$side clk_core_$side [list [list $half_x $spine_y]]]
  for {set column 0} {$column < 4} {incr column} {
    set x [lindex $column_x $column]
    if {($side eq "west") != ($x < $centre_x)} continue
    set node [tree_run $half clk_core_column_$column clk_core_column_$column [list [list $x $spine_y]]]
    dict set column_nodes $column $node
    dict set column_taps  $column [[$node findITerm A] getNet]
  }
}

dict for {index pin} $slice_pins {
  set node_net [[[dict get $column_nodes [expr {$index % 4}]] findITerm Y] getNet]
  $pin disconnect
  $pin connect $node_net
}
set trunk_cells [standard_cells]

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Wide wires on the trunk, the H-tree and the nets to the slice pins, given
# ahead of the leaf trees so that every estimate reads them. At double width
# the routed stages took 45 to 58 ps each and the slice pins 400 to 411 ps
# late at SS (top_route_05), which left the slices' flops and the top's
# balanced registers past the 595 ps limit, so the rule was widened. The
# deck forbids a width that is an even multiple of the layer's minimum on
# M4 to M7 (M6.W.3 and M7.W.3: four times, 0.128 um, failed in
# signoff_top_04, and double width would fail the same way), so the rule is
# three times the width, the narrowest legal width above the plan's double
# width. It covers M6 and M7 only: double-width M4 and M5 segments met their
# vias in shapes that the layers' rectangle-only rule forbids, and the
# detailed router could not clear 60 of them.
# The port's own net, a few microns to the entry buffer, keeps the default
# rule: with double spacing it met rst_core_n's pin on M6, and the router
# could not clear the two faults there (top_route_04).
create_ndr -name $trunk_ndr -spacing {M6 *2 M7 *2} -width {M6 *3 M7 *3}
foreach net $tree_nets {
  if {$net eq $core_net} continue
  assign_ndr -ndr $trunk_ndr -net [$net getName]
}

# ----------------------------------------------------------------------------
# Gate clones
# ----------------------------------------------------------------------------

# Each gate is cloned once for every group of up to gate_sinks registers
# within gate_span, and each clone drives its group directly. The builder
# gave a gate a subtree of up to four levels behind three above it, and the
# fill gate of node 2, 263 registers over the spine, had none of the
# balance pads and clocked the block's latest register (637.1 ps flat in
# make_signoff_06, 23.9 ps after the top's latest register at release 1.0).
# That gate stood nearest column 3 and its registers under column 2, so its
# tree also ran back 215 um from column 3's region. The clones are cut before
# the column regions, so that each goes to the column nearest its registers.
# The clones share clock, enable and test enable, so each register keeps its
# enable, and the tree above them balances them like any other sink.
set gated_nets {}
foreach gate $gates {
  foreach copy [clone_gate $gate [[ord::get_db] findMaster $gate_master] $gate_sinks $gate_span] {
    lappend gated_nets [[$copy findITerm GCLK] getNet]
    if {$copy ne $gate && [[$copy findITerm CLK] getNet] eq $core_net} {
      lappend sinks [$copy findITerm CLK]
    }
  }
}

# The clones stretch the enable and test-enable nets along the spine
estimate_parasitics -placement
with_case_lifted $scan_enable_port {
  repair_design
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach net $gated_nets {
  cts::set_skip_clock_nets $net
}

# ----------------------------------------------------------------------------
# Column regions
# ----------------------------------------------------------------------------

# Every other clk_core sink goes to the nearest column's tap, clock gates and
# free registers on separate region buffers, so that each can be delayed.
# A lockup latch goes with its launching flop, because the chain step that it
# guards must not gain the skew between two columns.
set region_nets {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[string match lockup_* [$inst getName]]} { set inst [launching_flop $inst] }
  lassign [[$inst findITerm CLK] getAvgXY] - x
  set nearest [nearest_column [to_um $x] $column_x]
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "free"}]
  if {![dict exists $region_nets $nearest $kind]} {
    set node [dict get $column_nodes $nearest]
    lassign [[$node findITerm A] getAvgXY] - node_x node_y
    dict set region_nets $nearest $kind [add_region_buffer clk_core_${kind}_$nearest \
      [to_um $node_x] [expr {[to_um $node_y] + 1.0}] [dict get $column_taps $nearest]]
  }
  $iterm disconnect
  $iterm connect [dict get $region_nets $nearest $kind]
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# The trunk is finished, so only the region nets and the fabric clock get
# trees, with the gate clones among their sinks.
set leaf_nets [list clk_fabric]
dict for {column kinds} $region_nets {
  dict for {kind net} $kinds { lappend leaf_nets [$net getName] }
}
# The tree builder splits its net list on spaces, so escaped names go in bare.
# Its own rule on the leaf trees' root nets is left off: the router keeps
# every net that drives no register to M6 and M7, and with double spacing
# there the spine's gated roots overflowed for 50 iterations.
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -root_buf $tree_root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -apply_ndr none
set leaf_cells [standard_cells]

set_placement_padding -global -left 1 -right 1
detailed_placement
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Balance to the slices
# ----------------------------------------------------------------------------

# The top's registers are balanced to the slices' mean register arrival at
# SS, which is the column's pin arrival plus the slice view's insertion.
set insertion_ss [view_insertion [lsearch -inline $::env(TOP_LIBS_SS) */vbw_slice_ss.lib]]
set insertion_ff [view_insertion [lsearch -inline $::env(TOP_LIBS_FF) */vbw_slice_ff.lib]]
lassign [view_tree_paths [lsearch -inline $::env(TOP_LIBS_SS) */vbw_slice_ss.lib]] view_early_ss view_late_ss

# Registers are grouped by the points where pads can delay them: the region
# buffer, and for gated registers their gate's clock input, where the enable
# check gains by the pad. A pad goes as high as the groups below it allow, so
# that registers share most of their clock path. The tree builder clones
# gates and region buffers whose sinks lie far apart, so the groups are
# traced on the finished tree, and a region buffer belongs to the column
# nearest to it.
set tap_nets  [lsort -unique [lmap net [dict values $column_taps] { $net getName }]]
set point_pin {}
set group_of     {}
set group_column {}
set group_path   {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
  set gate ""
  set net  [$clock_pin getNet]
  while {$net ne "NULL" && [$net getName] ni $tap_nets} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { set net NULL; break }
    set branch [$driver getInst]
    if {[string match ICG* [[$branch getMaster] getName]]} {
      if {$gate eq ""} { set gate $branch }
      set net [[$branch findITerm CLK] getNet]
    } else {
      set net [[$branch findITerm A] getNet]
    }
  }
  if {$net eq "NULL"} continue
  lassign [$branch getLocation] branch_x
  set column [nearest_column [to_um $branch_x] $column_x]
  set path [list [$branch getName]]
  dict set point_pin [$branch getName] [$branch findITerm A]
  if {$gate eq ""} {
    set group free_[$branch getName]
  } else {
    set group [$gate getName]
    lappend path $group
    dict set point_pin $group [$gate findITerm CLK]
  }
  dict set group_column $group $column
  dict set group_path   $group $path
  dict set group_of [$inst getName] $group
}

# Mean mid latency at SS of every group, and of every column's slice pins.
# They are read on global-route parasitics. Placement estimates take every
# clock wire as M6, so they read the trunk 70 ps slow at the slice pins, the
# pads were sized to that, and the routed top's registers arrived 43 ps past
# the 595 ps limit (top_route_04).
proc measure_groups {} {
  global group_of
  global_route -allow_congestion -congestion_iterations 5
  estimate_parasitics -global_routing
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      regexp {(\d+)\D*$} $name -> index
      dict lappend times pins_[expr {$index % 4}] [mid_latency $pin ss]
    } elseif {[dict exists $group_of $name]} {
      dict lappend times [dict get $group_of $name] [mid_latency $pin ss]
    }
  }
  return [dict map {group values} $times { mean $values }]
}

# Pads go in over several rounds. The first covers half the need at a guessed
# pad delay, the later ones the rest at the delay measured since. The first
# round's counts are rounded down, because a pad can't be taken back. Later
# rounds take the nearest count: rounded down, the groups stayed 10 to 17 ps
# early, and the raster inputs, whose budget counts from the mean arrival,
# missed setup by 15.5 ps (top_route_05).
set pads_at [dict map {group path} $group_path { expr 0 }]
set stage_ps $pad_stage_ps
set balance_log {}
for {set round 1} {$round <= $pad_rounds} {incr round} {
  set means [measure_groups]
  set needs {}
  dict for {group column} $group_column {
    dict set needs $group [expr {[dict get $means pins_$column] + $insertion_ss - [dict get $means $group]}]
  }
  if {$round > 1} {
    set added 0
    set gained 0.0
    dict for {group count} $last_added {
      if {$count <= 0} continue
      incr added $count
      set gained [expr {$gained + [dict get $last_needs $group] - [dict get $needs $group]}]
    }
    if {$added > 0} { set stage_ps [expr {$gained / $added}] }
  }
  set share [expr {$round == 1 ? 0.5 : 1.0}]

  set assigned [dict map {group need} $needs { expr {0.0} }]
  set added    [dict map {group need} $needs { expr 0 }]
  for {set level 0} {$level < 4} {incr level} {
    set least {}
    dict for {group path} $group_path {
      if {$level >= [llength $path]} continue
      set key  [lindex $path $level]
      set rest [expr {$share * [dict get $needs $group] - [dict get $assigned $group]}]
      if {![dict exists $least $key] || $rest < [dict get $least $key]} { dict set least $key $rest }
    }
    dict for {key rest} $least {
      set steps [expr {$rest / $stage_ps}]
      set count [expr {max(0, $round == 1 ? int(floor($steps)) : int(round($steps)))}]
      insert_pads [dict get $point_pin $key] $count
      dict for {group path} $group_path {
        if {[lindex $path $level] ne $key} continue
        dict set assigned $group [expr {[dict get $assigned $group] + $count * $stage_ps}]
        dict incr added $group $count
        dict incr pads_at $group $count
      }
    }
  }
  set last_needs $needs
  set last_added $added
  lappend balance_log [format "round %d: pad %.1f ps, needs %.1f to %.1f ps" $round $stage_ps \
    [tcl::mathfunc::min {*}[dict values $needs]] [tcl::mathfunc::max {*}[dict values $needs]]]
  puts [lindex $balance_log end]
}
set pad_cells [standard_cells]
detailed_placement
set final_means [measure_groups]

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival, which exists only once
# the tree is built, so the constraints are read a second time.
set ::clock_tree_built 1
read_top_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
timing_summary $reports/4_1_tree_timing.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

foreach net $tree_nets { $net setDoNotTouch 1 }
foreach inst $tree_insts { $inst setDoNotTouch 1 }

repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
set setup_cells [standard_cells]

# Hold is repaired at both corners with scan_en free, so that the chains get
# buffers too. The margin covers flat timing, where a block's hold reads a
# few ps worse than alone.
with_case_lifted $scan_enable_port {
  repair_timing -hold -hold_margin $hold_margin_ps
}
set hold_cells [standard_cells]

detailed_placement
check_placement -verbose -report_file_name $reports/4_cts_violations.txt
estimate_parasitics -placement
check_constrained $reports/4_cts_check_setup.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set out [open $reports/4_cts_timing.txt w]
foreach {label corner side} {setup_ss ss max hold_ss ss min hold_ff ff min setup_ff ff max} {
  lassign [corner_slack $corner $side] worst total
  puts $out [format "%-12s wns %8s ps  tns %10s ps" $label $worst $total]
}
with_case_lifted $scan_enable_port {
  puts $out [format "%-12s wns %8s ps" shift_hold [sta::format_time [sta::worst_slack_cmd min] 1]]
}
foreach group {clk_core clk_fabric {path delay}} {
  set worst [find_timing_paths -path_group [list $group] -group_path_count 1 -sort_by_slack]
  puts $out [format "%-12s wns %8.1f ps  (setup, worst corner)" [string map {" " _} $group] \
    [get_property [lindex $worst 0] slack]]
}
close $out

# Slice clock pins and top registers, early and late rise at both corners
set slice_rows {}
set register_rows {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set row [concat [pin_latency $pin ss] [pin_latency $pin ff] [list [sta::get_full_name $pin]]]
  if {[[$inst getMaster] isBlock]} {
    lappend slice_rows $row
  } elseif {[dict exists $group_of [$inst getName]]} {
    lappend register_rows $row
  }
}
proc column_of {rows index} { lmap row $rows { lindex $row $index } }
proc spread {values} { expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]} }

set out [open $reports/4_cts_latency.txt w]
puts $out "Slice clock pins, rise latency in ps"
puts $out [format "  %8s %8s %8s %8s  %s" ss_early ss_late ff_early ff_late pin]
foreach row [lsort -index 4 $slice_rows] {
  puts $out [format "  %8.1f %8.1f %8.1f %8.1f  %s" {*}$row]
}
set slice_early [column_of $slice_rows 0]
set slice_late  [column_of $slice_rows 1]
set top_early   [column_of $register_rows 0]
set top_late    [column_of $register_rows 1]
# Slice registers count as the pin's arrival plus the view's early or late
# tree path
set latest   [expr {max([tcl::mathfunc::max {*}$top_late], [tcl::mathfunc::max {*}$slice_late] + $view_late_ss)}]
set earliest [expr {min([tcl::mathfunc::min {*}$top_early], [tcl::mathfunc::min {*}$slice_early] + $view_early_ss)}]
set late_low [expr {min([tcl::mathfunc::min {*}$top_late], [tcl::mathfunc::min {*}$slice_late] + $view_early_ss)}]
puts $out ""
puts $out [format "%-40s %8.1f" "slice pin late max, ss" [tcl::mathfunc::max {*}$slice_late]]
puts $out [format "%-40s %8.1f" "slice pin late spread, ss" [spread $slice_late]]
puts $out [format "%-40s %8.1f" "slice view insertion mean, ss" $insertion_ss]
puts $out [format "%-40s %8.1f" "slice view insertion mean, ff" $insertion_ff]
puts $out [format "%-40s %8d"   "top registers" [llength $register_rows]]
puts $out [format "%-40s %8.1f" "top register early min, ss" [tcl::mathfunc::min {*}$top_early]]
puts $out [format "%-40s %8.1f" "top register late min, ss" [tcl::mathfunc::min {*}$top_late]]
puts $out [format "%-40s %8.1f" "top register late max, ss" [tcl::mathfunc::max {*}$top_late]]
puts $out [format "%-40s %8.1f" "top register late spread, ss" [spread $top_late]]
puts $out [format "%-40s %8.1f %8.1f" "slice view tree path early late, ss" $view_early_ss $view_late_ss]
puts $out [format "%-40s %8.1f" "root to register late max, ss" $latest]
puts $out [format "%-40s %8.1f" "register arrival spread late, ss" [expr {$latest - $late_low}]]
puts $out [format "%-40s %8.1f" "register arrival spread early to late, ss" [expr {$latest - $earliest}]]
puts $out ""
puts $out "Groups, mean mid latency at ss against the column's slice mean"
dict for {group column} $group_column {
  puts $out [format "  %8.1f %8.1f %4d  %s" [dict get $final_means $group] \
    [expr {[dict get $final_means pins_$column] + $insertion_ss}] [dict get $pads_at $group] $group]
}
puts $out ""
puts $out [join $balance_log "\n"]
close $out

# The slices count with the insertion of their views
file delete $reports/4_cts_skew.txt
foreach corner {ss ff} {
  report_clock_latency -clocks clk_core -scenes $corner -include_internal_latency -digits 1 >> $reports/4_cts_skew.txt
  report_clock_skew -setup -scenes $corner -include_internal_latency -digits 1 >> $reports/4_cts_skew.txt
  report_clock_skew -hold -scenes $corner -include_internal_latency -digits 1 >> $reports/4_cts_skew.txt
}

# Cells added by each step
set final_cells [standard_cells]
set out [open $reports/4_cts_cells.txt w]
puts $out [format "%-26s %8s %10s" step cells area_um2]
foreach {step before after} [list \
    "trunk and H-tree" $placed_cells $trunk_cells \
    "leaf trees"       $trunk_cells  $leaf_cells \
    "balance pads"     $leaf_cells   $pad_cells \
    "setup repair"     $pad_cells    $setup_cells \
    "hold repair"      $setup_cells  $hold_cells] {
  puts $out [format "%-26s %8d %10.1f" $step {*}[added_cells $before $after]]
}
puts $out [format "%-26s %8d %10.1f" "standard cells" [dict size $final_cells] [total_area $final_cells]]
puts $out [format "%-26s %8d" "run time s" [expr {[clock seconds] - $started}]]
close $out

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 > $reports/4_cts_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_cts_hold_paths.txt
vt_shares $reports/4_cts_vt.txt
foreach file {4_cts_timing 4_cts_cells 4_cts_latency} {
  puts [exec cat $reports/$file.txt]
}

write_db $top_dir/4_cts.odb
