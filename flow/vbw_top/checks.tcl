# ----------------------------------------------------------------------------
# checks.tcl : stage checks that stop the top flow
# ----------------------------------------------------------------------------

# Slices placed, inside the core, apart by the channel, facing the spine, on track
proc check_slices {} {
  global slice_master channel channel_max north_orient south_orient
  set block [ord::get_db_block]
  set um    [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set faults {}
  set boxes {}

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set name [$inst getName]
    regexp {(\d+)\D*$} $name -> index
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    set expected [expr {$index < 4 ? $north_orient : $south_orient}]
    if {[$inst getOrient] ne $expected} {
      lappend faults "$name is [$inst getOrient], not $expected"
    }
    set row [expr {$index < 4 ? "north" : "south"}]
    dict set boxes $row [expr {$index % 4}] [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          set grid  [$block findTrackGrid $layer]
          if {$grid eq "NULL"} continue
          set pin_box [$iterm getBBox]
          if {[$layer getDirection] eq "VERTICAL"} {
            set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set tracks [$grid getGridX]
          } else {
            set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set tracks [$grid getGridY]
          }
          if {[lsearch -integer -sorted $tracks $center] < 0} {
            lappend faults "$name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
          }
        }
      }
    }
  }

  foreach row {north south} {
    for {set column 0} {$column < 3} {incr column} {
      lassign [dict get $boxes $row $column] west_name - west_y0 west_x1 west_y1
      lassign [dict get $boxes $row [expr {$column + 1}]] east_name east_x0 east_y0
      set gap [expr {($east_x0 - $west_x1) / double($um)}]
      if {$gap < $channel - 1e-3 || $gap > $channel_max + 1e-3} {
        lappend faults [format "channel %s to %s is %.3f um" $west_name $east_name $gap]
      }
      if {$west_y0 != $east_y0} {
        lappend faults "$west_name and $east_name are not in one row"
      }
    }
  }
  lassign [dict get $boxes north 0] - - north_y0
  lassign [dict get $boxes south 0] - - - - south_y1
  if {$north_y0 <= $south_y1} { lappend faults "the slice rows overlap" }

  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "check_slices: $fault" }
    error "check_slices: [llength $faults] faults in the slice placement"
  }
  puts "check_slices: 8 slices legal"
}

# Every endpoint constrained, every input delayed, every register clocked,
# no combinational loop
proc check_constraints {} {
  set faults {}
  foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    lappend faults [lindex $problem 0] {*}[lrange $problem 1 10]
  }
  if {[llength $faults]} {
    foreach fault $faults { puts "check_constraints: $fault" }
    error "check_constraints: the SDC leaves paths unconstrained"
  }
  puts "check_constraints: every endpoint constrained"
}

# Every supply pin on VDD or VSS, and both grids joined to every instance
proc check_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "check_supplies: $fault" }
    error "check_supplies: [llength $faults] supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      error "check_supplies: the $net grid misses instances"
    }
  }
  puts "check_supplies: every supply pin connected"
}
