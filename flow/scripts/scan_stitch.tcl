# ----------------------------------------------------------------------------
# scan_stitch.tcl : stitch scan chains by placed location
# ----------------------------------------------------------------------------

# Each chain takes the flops of one clock only. The flops of a clock are cut
# into vertical bands, one a chain, and each band is walked row by row from
# the south edge, alternating direction. A synchronizer's first stage never
# ends a chain, because its output must feed only the second stage in
# functional mode.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The walk goes through strips 5 um high
set row_bucket [expr {round(5.0 * $dbu)}]

# Scan flops by clock
set by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [sta::find_pin "[$inst getName]/CLK"]
  set clocks [lsort [lmap clock [get_property $clock_pin clocks] {get_name $clock}]]
  dict lappend by_clock $clocks $inst
}

proc serpentine {insts bucket} {
  set rows {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict lappend rows [expr {$y / $bucket}] [list $x $inst]
  }
  set order {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set cells [lsort -integer -index 0 [dict get $rows $row]]
    if {!$forward} {
      set cells [lreverse $cells]
    }
    foreach cell $cells {
      lappend order [lindex $cell 1]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# Port nets; a port that synthesis tied gives up its tie
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc untie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
}

set report [open $stage_dir/reports/scan_chains.txt w]
dict for {clocks flops} $by_clock {
  set chains {}
  foreach chain $scan_chains {
    lassign $chain in out clock
    if {$clock in $clocks} {
      lappend chains $chain
    }
  }
  if {[llength $clocks] != 1 || $chains eq {}} {
    error "no scan chain for the [llength $flops] flops clocked by {$clocks}"
  }

  set flops [lsort -integer -index 0 [lmap inst $flops {list [lindex [$inst getLocation] 0] $inst}]]
  set flops [lmap entry $flops {lindex $entry 1}]
  set count [llength $chains]
  set length [expr {([llength $flops] + $count - 1) / $count}]

  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $chains $index] in out clock
    set band [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    set order [serpentine $band $row_bucket]

    for {set swap [expr {[llength $order] - 1}]} {$swap > 0} {incr swap -1} {
      if {![string match $sync_first_stage [[lindex $order $swap] getName]]} break
    }
    set order [concat [lreplace $order $swap $swap] [list [lindex $order $swap]]]

    set previous [port_net $block $in]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out_net [port_net $block $out]
    untie $out_net
    set out_bterm [$block findBTerm $out]
    $out_bterm disconnect
    $out_bterm connect $previous
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }

    puts $report [format "%-12s %-12s %-10s %6d  %s .. %s" $in $out $clock [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts $report "  [lmap inst $order {$inst getName}]"
  }
}
close $report
puts [exec grep -v "^  " $stage_dir/reports/scan_chains.txt]
