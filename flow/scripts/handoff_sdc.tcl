# ----------------------------------------------------------------------------
# handoff_sdc.tcl : hand-off constraints of one mode and corner
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
set corner   $::env(HANDOFF_CORNER)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set spef     $::env(HANDOFF_SPEF)
set written  $::env(HANDOFF_SDC)
set slacks   $::env(HANDOFF_SLACKS)
foreach file [list $::env(HANDOFF_DB) $spef $mode_sdc] {
  if {![file exists $file]} {
    error "handoff_sdc: missing input $file"
  }
}

# ----------------------------------------------------------------------------
# Session of one mode and corner
# ----------------------------------------------------------------------------

# Sign-off times each corner in a session of its own, and the register
# nearest the mean clock arrival can differ between corners, so only this
# corner's Liberty is read. A level with hardened blocks adds their view of
# the corner.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
if {[info procs kit_cell_liberty] ne ""} {
  set libraries [concat [kit_cell_liberty $corner] $::env(HANDOFF_BLOCK_LIB)]
} else {
  set libraries [kit_liberty $corner]
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $spef

# The constraints measure the mean arrival on the built tree. Their output
# loads are timed only once the SPEF is read again.
set ::clock_tree_built 1
read_constraints $mode_sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------------
# Written constraints
# ----------------------------------------------------------------------------

set raw [file rootname $slacks].raw.sdc
write_sdc -no_timestamp -digits 4 $raw

# Late or early arrival of the clock's rising edge at a reference pin, from
# the ideal edge, in ps
proc reference_arrival {pin clock side} {
  set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
  return [expr {[get_property $pin arrival_${side}_rise] - $edge}]
}

# write_sdc keeps every -reference_pin, which names a register of this block
# and counts only on its own tree. Each such delay is written from the ideal
# edge instead, with the pin's arrival at this corner added to an input delay
# and taken from an output delay. OpenSTA applies the late arrival to -max
# and the early one to -min, so a delay for both is split in two.
set in       [open $raw]
set lines    [split [read $in] "\n"]
close $in
set body     {}
set resolved 0
set arrivals {}
foreach line $lines {
  if {![regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin (\[get_pins \{[^\}]*\}\]) (.*)$} \
        $line -> command delay flags pin_text ports]} {
    lappend body $line
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $flags -> clock] || [string match *-clock_fall* $flags]} {
    error "handoff_sdc: unexpected reference delay: $line"
  }
  set pin   [eval [string range $pin_text 1 end-1]]
  set sides {}
  foreach side {-max -min} {
    if {[string first " $side " " $flags "] >= 0} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {-max -min}
  }
  foreach side $sides {
    set arrival [reference_arrival $pin $clock [string range $side 1 end]]
    dict set arrivals $clock [get_full_name $pin] $side $arrival
    set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    set plain [string map [list " -max" "" " -min" ""] $flags]
    regsub {^(-clock \[get_clocks \{[^\}]*\}\])} $plain "\\1 $side" plain
    lappend body [format "%s %.4f %s %s" $command $value $plain $ports]
    incr resolved
  }
}

# Header: source, units and the reference of the port delays
set out [open $written w]
puts $out "# [file tail $written] : $design constraints at corner $corner"
puts $out "#"
puts $out "# Written from [file tail $mode_sdc] on [file tail $::env(HANDOFF_DB)] and [file tail $spef] with"
puts $out "# propagated clocks. Times in ps, loads in fF."
puts $out "#"
puts $out "# Each port delay counts from the ideal clock edge and includes the arrival"
puts $out "# of that edge, through the clock port's driving cell and the block's tree,"
puts $out "# at the register nearest the mean register clock arrival at this corner."
puts $out "# The arrival is added to input delays and taken from output delays, late"
puts $out "# for -max and early for -min:"
dict for {clock pins} $arrivals {
  dict for {pin sides} $pins {
    set text "#   $clock  $pin"
    foreach {side label} {-max late -min early} {
      if {[dict exists $sides $side]} {
        append text [format "  %s %.4f" $label [dict get $sides $side]]
      }
    }
    puts $out $text
  }
}
puts $out [join $body "\n"]
close $out

if {[regexp -line {\-reference_pin|^\s*source\s} [join $body "\n"]]} {
  error "handoff_sdc: $written still depends on the build session"
}
puts "handoff_sdc: $resolved port delays resolved into $written"

# ----------------------------------------------------------------------------
# Port slacks for the hand-off check
# ----------------------------------------------------------------------------

proc slack_text {value} {
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

# Gated registers are timed in shift mode too, as in the check's session
source $::env(FLOW_SCRIPTS)/shift_case.tcl
move_shift_case $scan_enable_port

set out [open $slacks w]
puts $out [format "%-40s %12s %12s" port setup_ps hold_ps]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $out [format "%-40s %12s %12s" [get_full_name $port] \
    [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
}
close $out
