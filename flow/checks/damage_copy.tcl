# ----------------------------------------------------------------------------
# damage_copy.tcl : damaged database copies for the checks
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set damage $::env(DAMAGE)

switch $damage {
  slvt {
    # Every RVT cell becomes its SLVT twin
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} continue
      set master [[ord::get_db] findMaster $twin]
      if {$master eq "NULL"} continue
      $inst swapMaster $master
      incr swapped
    }
    puts "damage: $swapped cells swapped to SLVT"
  }
  hold {
    # Unplaced hold buffers worth 12% of the standard-cell area
    set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
      set area [expr {$area + [$master getWidth] * [$master getHeight] / $scale}]
    }
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / $scale}]
    set count [expr {int(ceil(0.12 * $area / $buffer_area / 0.88))}]
    for {set index 0} {$index < $count} {incr index} {
      odb::dbInst_create $block $buffer hold[expr {900000 + $index}]
    }
    puts "damage: $count hold buffers added"
  }
  channel {
    # Slices 1 to 3 move east by six slice grid steps (2.592 um), which
    # widens the channel after slice 0 beyond its limit
    set moved 0
    foreach inst [$block getInsts] {
      if {![regexp {^g_slice\\?\[([123])\\?\]} [$inst getName]]} continue
      lassign [$inst getLocation] x y
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + round(2.592 * [$block getDbUnitsPerMicron])}] $y
      $inst setPlacementStatus $status
      incr moved
    }
    if {$moved != 3} {
      error "found $moved of slices 1 to 3"
    }
    puts "damage: slices 1 to 3 moved east"
  }
  clock_pins {
    # The first net into a slice clock pin runs 30 um on M3 from each pin
    set nets {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    if {![dict size $nets]} {
      error "no net reaches a slice clock pin"
    }
    set net [dict get $nets [lindex [lsort [dict keys $nets]] 0]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set layer   [[ord::get_db_tech] findLayer M3]
    set run     [expr {round(30.0 * [$block getDbUnitsPerMicron])}]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set branches 0
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      lassign [$iterm getAvgXY] - x y
      $encoder newPath $layer ROUTED
      $encoder addPoint $x $y
      $encoder addPoint $x [expr {$y + $run}]
      incr branches
    }
    $encoder end
    puts "damage: net [$net getName] runs 30 um on M3 from each of its $branches slice pins"
  }
  default {
    error "unknown damage $damage"
  }
}
write_db $::env(DAMAGED_DB)
