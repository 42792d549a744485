# ----------------------------------------------------------------------------
# lockups.tcl : lockup latches where a top chain changes column
# ----------------------------------------------------------------------------

# The clk_core H-tree gives each slice column its own branch, and the top's
# flops under a column hang on that branch. A chain step from one column to
# the next therefore crosses branches, and the skew between them can exceed
# the hold margin of a direct scan path. A latch that is open while the
# launching flop's clock is low is put in each such step, beside the
# launching flop and on its clock net, so that the capture may come up to half
# a period late. Chains on clk_fabric stay at the centre and get none.

set block        [ord::get_db_block]
set lockup_cell  [[ord::get_db] findMaster DLLx1_ASAP7_75t_$::env(TOP_PRIMARY_VT)]
if {$lockup_cell eq "NULL"} {
  error "lockups: no DLLx1 in $::env(TOP_PRIMARY_VT)"
}

# Column of a register as the clock tree assigns it: the slice clock pin
# nearest to its clk_core sink, which for a gated register is its clock gate
set pin_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  lassign [[$inst findITerm clk] getAvgXY] - x
  dict set pin_x $x {}
}
set column_x [lsort -integer [dict keys $pin_x]]
if {[llength $column_x] != 4} {
  error "lockups: slice clock pins in [llength $column_x] columns, 4 expected"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc tree_sink {inst} {
  set iterm [$inst findITerm CLK]
  while {[set net [$iterm getNet]] ne "NULL" && [$net getName] ne "clk_core"} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "lockups: [$inst getName] is clocked through [$net getName], not a clock gate on clk_core"
    }
    set iterm [[$driver getInst] findITerm CLK]
  }
  return $iterm
}

proc column_of {inst column_x} {
  lassign [[tree_sink $inst] getAvgXY] - x
  set nearest 0
  for {set column 1} {$column < [llength $column_x]} {incr column} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest])} {
      set nearest $column
    }
  }
  return $nearest
}

# Chain order, walked back from the output port. Buffers, inverters and the
# port gates are passed, so that the walk also serves after repair.
proc chain_flops {block in out} {
  set net   [[$block findBTerm $out] getNet]
  set flops {}
  while {[set driver [net_driver $net]] ne ""} {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match {scan_*_gate_*} [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "lockups: chain $out passes [$inst getName] ($master)"
    }
    if {$net eq "NULL"} {
      error "lockups: chain $out is open at [$inst getName]"
    }
  }
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $in] < 0} {
    error "lockups: chain $out does not start at $in"
  }
  return [lreverse $flops]
}

# Insertion
set report [open $stage_dir/reports/scan_lockups.txt w]
set inserted 0
foreach chain $top_scan_chains {
  lassign $chain in out clock
  if {$clock ne "clk_core"} continue
  regexp {\[(\d+)\]} $out -> index

  set flops [chain_flops $block $in $out]
  set count 0
  for {set position 1} {$position < [llength $flops]} {incr position} {
    set launch  [lindex $flops [expr {$position - 1}]]
    set capture [lindex $flops $position]
    set from [column_of $launch $column_x]
    set to   [column_of $capture $column_x]
    if {$from == $to} continue

    set name    lockup_${index}_$count
    set latch   [odb::dbInst_create $block $lockup_cell $name]
    set latched [odb::dbNet_create $block ${name}_q]
    set si      [$capture findITerm SI]
    set scan_net [$si getNet]
    $si disconnect
    [$latch findITerm D] connect $scan_net
    [$latch findITerm Q] connect $latched
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    $si connect $latched
    lassign [$launch getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED

    puts $report [format "%-12s %-14s column %d to %d  %s -> %s" $out $name $from $to \
      [$launch getName] [$capture getName]]
    incr count
  }
  incr inserted $count
  puts [format "lockups: %-12s %5d flops, %2d latches" $out [llength $flops] $count]
}
close $report
global_connect
puts "lockups: $inserted latches, slice clock pins at x [lmap x $column_x {format %.2f [expr {$x / double([$block getDbUnitsPerMicron])}]}] um"
