# ----------------------------------------------------------------------------
# clock_pin_wires.tcl : layers of the wires into slice clock pins
# ----------------------------------------------------------------------------

set db_file $::env(CHECK_DB)
if {![file exists $db_file]} {
  error "missing input $db_file"
}
read_db $db_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Wire on the signal layers below M5 is held to the via stacks at the driver
# and the pins. A branch on M3 has about 32 ohm/um, against 19 on M5 and
# less on M6 and M7, where the tree was balanced.
set signal_layers {M1 M2 M3 M4}
set limit_um      5.0

# Nets into a block's clock pin
set pin_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pin_nets [$net getName] $net
    }
  }
}
if {![dict size $pin_nets]} {
  error "no net reaches a slice clock pin"
}

# Wire length by layer, from the path points of each net's wire
proc layer_lengths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net [$net getName] has no routed wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lengths {}
  set layer   ""
  set last    {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT {
        set layer [[$decoder getLayer] getName]
        set last  {}
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        set layer [[$decoder getLayer] getName]
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne {}} {
          set run [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          dict incr lengths $layer $run
        }
        set last $point
      }
  }
  return $lengths
}

set faults 0
set worst  0.0
dict for {name net} $pin_nets {
  set lengths [layer_lengths $net]
  set signal  0
  set text    {}
  foreach layer [lsort [dict keys $lengths]] {
    set length [dict get $lengths $layer]
    if {$layer in $signal_layers} {
      incr signal $length
    }
    lappend text [format "%s %.1f" $layer [expr {$length / double($dbu)}]]
  }
  set signal_um [expr {$signal / double($dbu)}]
  set worst     [expr {max($worst, $signal_um)}]
  if {$signal_um > $limit_um} {
    incr faults
  }
  puts [format "  %-28s %6.1f um on M1 to M4   by layer, um: %s" $name $signal_um [join $text ", "]]
}

set verdict [expr {$faults == 0 ? "pass" : "FAIL"}]
puts [format "clock_pin_wires  %d nets into slice clock pins, most wire on M1 to M4 %.1f um   limit %.1f um   %s" \
  [dict size $pin_nets] $worst $limit_um $verdict]
if {$verdict ne "pass"} {
  exit 1
}
