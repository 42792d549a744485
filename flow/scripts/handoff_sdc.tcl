# ----------------------------------------------------------------------------
# handoff_sdc.tcl : hand-off constraints of one mode and corner
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/handoff_timing.tcl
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
# Port delays
# ----------------------------------------------------------------------------

set raw [file rootname $slacks].raw.sdc
write_sdc -no_timestamp -digits 4 $raw

# Commands of the written file, with their continuation lines
set in       [open $raw]
set commands {}
set pending  ""
foreach line [split [string trimright [read $in] "\n"] "\n"] {
  append pending $line
  if {[string index $line end] eq "\\"} {
    append pending "\n"
    continue
  }
  lappend commands $pending
  set pending ""
}
close $in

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
set body     {}
set bounded  {}
set resolved 0
set arrivals {}
set outputs  {}
foreach command $commands {
  if {[regexp {^set_(max|min)_delay\s} $command] && [string match *-ignore_clock_latency* $command]} {
    lappend bounded [llength $body]
  }
  if {![regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin (\[get_pins \{[^\}]*\}\]) (.*)$} \
        $command -> name delay flags pin_text ports]} {
    lappend body $command
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $flags -> clock] || [string match *-clock_fall* $flags]} {
    error "handoff_sdc: unexpected reference delay: $command"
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
    if {$name eq "set_output_delay"} {
      foreach port [eval [string range $ports 1 end-1]] {
        dict set outputs $port $side $arrival
        dict set outputs $port clock $clock
      }
    }
    set value [expr {$name eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    set plain [string map [list " -max" "" " -min" ""] $flags]
    regsub {^(-clock \[get_clocks \{[^\}]*\}\])} $plain "\\1 $side" plain
    lappend body [format "%s %.4f %s %s" $name $value $plain $ports]
    incr resolved
  }
}

# ----------------------------------------------------------------------------
# Bounds into resolved outputs
# ----------------------------------------------------------------------------

# A set_max_delay or set_min_delay with -ignore_clock_latency also drops the
# reference pin's arrival from an output delay, so it bounds a path into that
# output by its value less the output delay as committed. The written output
# delay holds the arrival, so each such path needs a bound lower by it: the
# exception's own value where its -to names only such outputs, and otherwise
# a narrower exception from each startpoint, which takes precedence.
proc object_text {objects} {
  set texts {}
  foreach object $objects {
    switch -glob -- $object {
      *_p_Port     { lappend texts "\[get_ports {[get_full_name $object]}\]" }
      *_p_Pin      { lappend texts "\[get_pins {[get_full_name $object]}\]" }
      *_p_Instance { lappend texts "\[get_cells {[get_full_name $object]}\]" }
      *_p_Clock    { lappend texts "\[get_clocks {[get_property $object name]}\]" }
      default      { error "handoff_sdc: unknown object $object" }
    }
  }
  if {[llength $texts] == 1} {
    return [lindex $texts 0]
  }
  return "\[list [join [lsort -dictionary $texts] { }]\]"
}

proc exception_text {name value spec} {
  set text "$name -ignore_clock_latency"
  foreach {flag objects} $spec {
    append text " $flag [object_text $objects]"
  }
  return "$text [format %.4f $value]"
}

# Options of each bound as {flag objects ...}, and for each output named in
# the -to of a bound, the startpoints from which that bound governs it. A
# bound from one edge of its startpoints (-rise_from, -fall_from) governs only
# that edge.
set from_flags {-from -rise_from -fall_from}

proc from_flag {spec} {
  foreach flag $::from_flags {
    if {[dict exists $spec $flag]} {
      return $flag
    }
  }
  return ""
}

proc governs {narrow port flag start} {
  if {![dict exists $narrow $port]} {
    return 0
  }
  foreach {other_flag other_start} [dict get $narrow $port] {
    if {$other_start eq $start && $other_flag in [list -from $flag]} {
      return 1
    }
  }
  return 0
}

set specs  {}
set narrow {}
foreach index $bounded {
  set command [lindex $body $index]
  regexp {^(\S+)\s+(.*)$} [string map [list "\\\n" " "] $command] -> name rest
  set words [eval "list $rest"]
  set spec  {}
  for {set i 0} {$i < [llength $words] - 1} {incr i} {
    set flag [lindex $words $i]
    if {$flag eq "-ignore_clock_latency"} continue
    if {$flag ni [concat $from_flags {-through -to}]} {
      error "handoff_sdc: unexpected option $flag in $command"
    }
    incr i
    lappend spec $flag [concat {*}[lindex $words $i]]
  }
  dict set specs $index [list $name [lindex $words end] $spec]
  set start_flag [from_flag $spec]
  if {$start_flag ne "" && [dict exists $spec -to]} {
    foreach object [dict get $spec -to] {
      foreach start [dict get $spec $start_flag] {
        dict lappend narrow $object $start_flag $start
      }
    }
  }
}

set rewritten 0
dict for {index entry} $specs {
  lassign $entry name value spec
  set side [expr {$name eq "set_max_delay" ? "-max" : "-min"}]

  # Resolved outputs in the bound's reach
  set to_ports  {}
  set to_clocks {}
  set to_pins   0
  if {[dict exists $spec -to]} {
    foreach object [dict get $spec -to] {
      if {[string match *_p_Port $object]} {
        lappend to_ports $object
      } elseif {[string match *_p_Clock $object]} {
        lappend to_clocks [get_property $object name]
      } else {
        set to_pins 1
      }
    }
  }
  set scope {}
  dict for {port sides} $outputs {
    if {![dict exists $sides $side]} continue
    if {$port in $to_ports || ![dict exists $spec -to] || [dict get $sides clock] in $to_clocks} {
      lappend scope $port
    }
  }
  if {![llength $scope]} continue
  set start_flag [from_flag $spec]
  if {$start_flag eq ""} {
    error "handoff_sdc: a bound without -from may reach resolved outputs: [lindex $body $index]"
  }

  # Outputs that the bound reaches from each startpoint, by the arrival that
  # their delay holds, apart from those that a bound naming them governs
  set reached {}
  foreach start [dict get $spec $start_flag] {
    set query [list $start_flag $start -to $scope -path_delay [string range $side 1 end] \
      -path_group [list "path delay"] -group_path_count 1000000 -endpoint_path_count 1]
    foreach {flag objects} $spec {
      if {$flag eq "-through"} {
        lappend query $flag $objects
      }
    }
    foreach end [find_timing_paths {*}$query] {
      if {![$end is_path_delay]} continue
      set port [get_ports [get_full_name [$end pin]]]
      if {$port ni $to_ports && [governs $narrow $port $start_flag $start]} continue
      dict lappend reached [list $start [format %.4f [dict get $outputs $port $side]]] $port
    }
  }
  if {![dict size $reached]} continue

  if {[llength $to_ports]} {
    set arrivals_seen [lsort -unique [lmap key [dict keys $reached] {lindex $key 1}]]
    if {$to_pins || [llength $to_clocks] || [llength $arrivals_seen] != 1} {
      error "handoff_sdc: cannot lower the bound to part of its endpoints: [lindex $body $index]"
    }
    lset body $index [exception_text $name [expr {$value - [lindex $arrivals_seen 0]}] $spec]
  } else {
    set extra {}
    dict for {key ports} $reached {
      lassign $key start arrival
      set narrower [list $start_flag [list $start]]
      foreach {flag objects} $spec {
        if {$flag eq "-through"} {
          lappend narrower $flag $objects
        }
      }
      lappend narrower -to $ports
      lappend extra [exception_text $name [expr {$value - $arrival}] $narrower]
    }
    lset body $index [join [concat [list [lindex $body $index]] $extra] "\n"]
  }
  incr rewritten
}

# ----------------------------------------------------------------------------
# Written file
# ----------------------------------------------------------------------------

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
puts $out "# for -max and early for -min. A set_max_delay or set_min_delay with"
puts $out "# -ignore_clock_latency into such an output is lower by the same arrival."
puts $out "#"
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
puts "handoff_sdc: $resolved port delays resolved and $rewritten bounds lowered in $written"

# ----------------------------------------------------------------------------
# Slacks for the hand-off check
# ----------------------------------------------------------------------------

# Gated registers are timed in shift mode too, as in the check's session
move_shift_case $scan_enable_port

set out [open $slacks w]
puts $out [format "%-6s %-60s %12s %12s" kind name setup_ps hold_ps]
dict for {key pair} [handoff_slacks] {
  puts $out [format "%-6s %-60s %12s %12s" {*}$key {*}$pair]
}
close $out
