# ----------------------------------------------------------------------------
# bumps.tcl : bump feed points on the M9 mesh
# ----------------------------------------------------------------------------

set database $::env(BUMPS_DB)
set output   $::env(BUMPS_OUT)
read_db $database

# Bumps sit where their own rail's M8 and M9 straps cross, so the bump pitch
# is a whole number of mesh pitches. Two mesh pitches (43.2 um per rail) is a
# micro-bump pitch, and ASAP7's thin M9 spreads the current of a coarser
# array poorly.
set bump_pitch  43.2
set pad_size    16.0
set point_step  2.0

# Sign-off feeds each slice supply pin, a strap across the whole slice, at
# the pin's centre, so every slice draws its current along its vertical
# centre line. With the columns of both rails at one phase (make_signoff_01),
# the VDD columns stood 14.6 um from slice 7's centre line and its drop read
# 2.121% against 1.76% on VSS, whose columns stood 0.8 um from it. Each rail
# therefore takes the column phase that brings its columns nearest to the
# four centre lines. The two rails' columns then stand less than a pad
# apart, so their rows are offset by half a bump pitch and the pads keep
# pad_clearance between them.
set row_phase {VDD 0 VSS 2}
set pad_clearance 2.0

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Straps of each rail
# ----------------------------------------------------------------------------

# Returns the centre lines of a net's straps on one layer, in um, as
# {centre low high} along the strap, sorted by centre.
proc strap_lines {net layer vertical} {
  global dbu
  set lines {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$vertical} {
        lappend lines [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                            [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      } else {
        lappend lines [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                            [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
  return [lsort -real -index 0 -unique $lines]
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# Vertical centre lines of the slices
set centre_lines {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend centre_lines [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
if {$centre_lines eq {}} {
  error "bumps: no slice in $database"
}

# Largest distance from a centre line to the nearest bump column
proc column_miss {columns phase stride lines} {
  set worst 0.0
  foreach line $lines {
    set best 1e9
    for {set column $phase} {$column < [llength $columns]} {incr column $stride} {
      set best [expr {min($best, abs([lindex $columns $column 0] - $line))}]
    }
    set worst [expr {max($worst, $best)}]
  }
  return $worst
}

set sources [dict create]
set counts  [dict create]
set pads    {}
foreach {name row_offset} $row_phase {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "bumps: net $name is not in $database"
  }
  set columns [strap_lines $net M9 1]
  set rows    [strap_lines $net M8 0]
  if {[llength $columns] < 2 || [llength $rows] < 2} {
    error "bumps: $name has [llength $columns] M9 and [llength $rows] M8 straps, a mesh needs both"
  }

  set mesh_pitch [expr {[lindex $columns 1 0] - [lindex $columns 0 0]}]
  set stride     [expr {round($bump_pitch / $mesh_pitch)}]
  if {abs($stride * $mesh_pitch - $bump_pitch) > 0.01} {
    error "bumps: a bump pitch of $bump_pitch um is no multiple of the $mesh_pitch um mesh"
  }

  set offset 0
  set miss [column_miss $columns 0 $stride $centre_lines]
  for {set phase 1} {$phase < $stride} {incr phase} {
    set candidate [column_miss $columns $phase $stride $centre_lines]
    if {$candidate < $miss - 1e-6} {
      set offset $phase
      set miss $candidate
    }
  }
  puts [format "bumps: %s columns from strap %d, at most %.2f um from a slice centre line" $name $offset $miss]

  set points {}
  set bumps  0
  for {set column $offset} {$column < [llength $columns]} {incr column $stride} {
    lassign [lindex $columns $column] x low high
    for {set row $row_offset} {$row < [llength $rows]} {incr row $stride} {
      set centre [lindex $rows $row 0]
      lappend pads [list $name $x $centre]
      incr bumps
      for {set y [expr {$centre - $pad_size / 2}]} {$y <= $centre + $pad_size / 2 + 1e-6} {set y [expr {$y + $point_step}]} {
        if {$y >= $low && $y <= $high} {
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  dict set sources $name $points
  dict set counts  $name $bumps
  puts "bumps: $name $bumps bumps, [llength $points] points, mesh pitch $mesh_pitch um"
}

# Pads of the two rails keep their clearance
foreach pad $pads {
  lassign $pad name x y
  foreach other $pads {
    lassign $other other_name other_x other_y
    if {$other_name eq $name} continue
    if {abs($other_x - $x) < $pad_size + $pad_clearance && abs($other_y - $y) < $pad_size + $pad_clearance} {
      error "bumps: $name pad at $x $y and $other_name pad at $other_x $other_y are closer than $pad_clearance um"
    }
  }
}

# ----------------------------------------------------------------------------
# Configuration file
# ----------------------------------------------------------------------------

set rule [string repeat - 76]
set file [open $output w]
puts $file "# $rule"
puts $file "# [file tail $output] : bump feed points of the top level"
puts $file "# $rule"
puts $file ""
puts $file "# Generated by flow/vbw_top/bumps.tcl from $database. Do not edit."
puts $file "# Bump pitch $bump_pitch um per rail, $pad_size um pads, points every $point_step um"
puts $file "# on the M9 strap under each pad."
foreach name [dict keys $sources] {
  puts $file "# $name: [dict get $counts $name] bumps"
}
puts $file ""
puts $file "\[power.sources\]"
foreach name [dict keys $sources] {
  puts $file "$name = \["
  puts $file "  [join [dict get $sources $name] ",\n  "],"
  puts $file "\]"
}
close $file
