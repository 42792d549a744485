# ----------------------------------------------------------------------------
# vbw_top.tcl : top figures of the kit-update ECO
# ----------------------------------------------------------------------------

# Worst slack of the port paths in one scene, in ps, or "none"
proc port_slack_ps {corner delay args} {
  set ends [find_timing_paths {*}$args -path_delay $delay -scenes $corner \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return none
  }
  return [sta::format_time [[lindex $ends 0] slack] 1]
}

# Latest clk_core arrival after the root, in ps, over the clock pins given
proc latest_arrival_ps {pins root} {
  set latest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  if {$latest eq ""} {
    error "clk_core reaches no clock pin of this group"
  }
  return [format %.1f [expr {$latest - $root}]]
}

# ----------------------------------------------------------------------------
# Port delays from the flat reference
# ----------------------------------------------------------------------------

# The constraints count the port delays from the register nearest the mean
# clock arrival of the session's registers. The top's session holds the
# slices as timing views, so its mean counts the top's own registers only,
# while flat timing counts every register of the block, nine in ten of them
# in the slices. Under the updated capacitance the ECO slice's tree runs
# slower while the top's registers keep their frozen balance, so the flat
# reference moves later against the top's own, and a later reference
# tightens every input. Each ECO stage of the top therefore moves its port
# delays by the distance between the two references before it repairs or
# reports: the flat mean is built from the top's registers, the arrival and
# slew at each slice's clock pin, and the ECO slice's register count and
# mean arrival after its pin (eco/slice_clock.tcl, ECO_SLICE_CLOCK).
source [file dirname [info script]]/clock_arrivals.tcl

# The slice's figures as a dictionary; lines that start with # are comments
proc read_slice_clock {file} {
  if {![file exists $file]} {
    error "missing input $file"
  }
  set in [open $file]
  set found {}
  foreach line [split [read $in] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 2} {
      error "unparsed line in $file: $line"
    }
    dict set found {*}$line
  }
  close $in
  foreach key [concat {design clock pin registers} $::timing_corners] {
    if {![dict exists $found $key]} {
      error "$file gives no $key"
    }
  }
  return $found
}

# The port delays of the clock that count from a reference pin, as written
# by write_sdc: a list of {direction delay flags side pin ports}, one for
# each side (-max or -min)
proc referenced_delays {clock file} {
  write_sdc -no_timestamp -digits 4 $file
  set in [open $file]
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
  set delays {}
  foreach command $commands {
    if {![regexp {^set_(input|output)_delay\s} $command -> direction]} continue
    if {![string match {*-reference_pin*} $command]} continue
    if {![regexp {^set_(?:input|output)_delay (\S+) (.*) -reference_pin (\[get_pins \{[^\}]*\}\]) (\[get_ports \{[^\}]*\}\])$} \
          $command -> delay flags pin_text ports]} {
      error "referenced_delays: unparsed delay: $command"
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $flags -> name] || [string match *-clock_fall* $flags]} {
      error "referenced_delays: unexpected delay: $command"
    }
    if {$name ne $clock} continue
    set sides {}
    foreach side {-max -min} {
      if {[string first " $side " " $flags "] >= 0} {
        lappend sides $side
      }
    }
    if {![llength $sides]} {
      set sides {-max -min}
    }
    set plain [string map {" -max" "" " -min" "" " -add_delay" ""} " $flags"]
    foreach side $sides {
      lappend delays [list $direction $delay $plain $side $pin_text $ports]
    }
  }
  return $delays
}

# Each delay is given again with the same pin, its value moved as if the
# pin's arrival were later by the shift given for its side (-max or -min):
# added to an input delay, taken from an output delay
proc move_port_delays {delays shifts} {
  foreach delay $delays {
    lassign $delay direction value flags side pin_text ports
    set shift [dict get $shifts $side]
    set value [expr {$direction eq "input" ? $value + $shift : $value - $shift}]
    eval [format "set_%s_delay %.4f%s %s -reference_pin %s %s" $direction $value $flags $side $pin_text $ports]
  }
}

# The slice's mean arrival after its pin at one corner, late or early, for
# the slew at the pin, linear between the slews of its table
proc slice_after_pin {slice corner key slew} {
  set rows  [dict get $slice $corner]
  set slews [lsort -real [dict keys $rows]]
  if {$slew < [lindex $slews 0] || $slew > [lindex $slews end]} {
    error "slew $slew ps at a slice clock pin lies outside the table ([lindex $slews 0] to [lindex $slews end] ps)"
  }
  foreach low [lrange $slews 0 end-1] high [lrange $slews 1 end] {
    if {$slew > $high} continue
    set a [dict get $rows $low $key]
    set b [dict get $rows $high $key]
    return [expr {$a + ($b - $a) * ($slew - $low) / double($high - $low)}]
  }
}

# Slew of a pin at one corner, late (max) or early (min), in ps
proc corner_slew {pin corner side} {
  set vertex [lindex [$pin vertices] 0]
  set slew [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] $side 0 3]
  if {![string is double -strict $slew]} {
    error "no slew at [get_full_name $pin] at $corner: $slew"
  }
  return $slew
}

# Once in each session, after the constraints and the extracted wires are
# read. Each delay moves by the distance at the corner where its check
# binds: a -max delay by the late distance at the slow corner (the one with
# the latest reference), a -min delay by the early distance at the fast
# corner (the one with the earliest). The two references need not move
# alike between corners (on make_signoff_08's frozen levels the flat one
# came 0.9 ps before the top's late at SS and 16.1 ps after it at FF), so
# the other corner keeps a difference, which the report gives.
proc eco_flat_reference {label} {
  set slice   [read_slice_clock $::env(ECO_SLICE_CLOCK)]
  set clock   [dict get $slice clock]
  set per     [dict get $slice registers]
  set top     [register_arrivals $clock]
  set sums    [sum_arrivals $top]
  set count   [dict size $top]

  # The constraints chose their reference register when they were read,
  # before the session read its wires, so it is taken from the delays
  # themselves
  set delays [referenced_delays $clock $::stage_dir/reports/flat_reference_$label.sdc]
  set references [lsort -unique [lmap delay $delays { lindex $delay 4 }]]
  if {[llength $references] != 1} {
    error "[llength $delays] port delays of $clock count from [llength $references] reference pins, not one"
  }
  set reference [eval [string range [lindex $references 0] 1 end-1]]
  set at_reference [pin_arrivals $reference $clock [::clock_arrival::active_edge [lindex [$reference vertices] 0]]]

  set slice_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne [dict get $slice design]} continue
    lappend slice_pins [get_pins [$inst getName]/[dict get $slice pin]]
  }
  if {![llength $slice_pins]} {
    error "no instance of [dict get $slice design] in the top"
  }
  set flat_sums $sums
  set ranges {}
  foreach pin $slice_pins {
    set at_pin [pin_arrivals $pin $clock rise]
    foreach corner $::timing_corners {
      foreach key {late early} side {max min} {
        set slew  [corner_slew $pin $corner $side]
        set after [slice_after_pin $slice $corner $key $slew]
        set value [expr {$per * ([dict get $at_pin $corner $key] + $after)}]
        dict set flat_sums $corner $key [expr {[dict get $flat_sums $corner $key] + $value}]
        dict lappend ranges $corner$key,pin   [dict get $at_pin $corner $key]
        dict lappend ranges $corner$key,slew  $slew
        dict lappend ranges $corner$key,after $after
      }
    }
  }
  set flat_count [expr {$count + $per * [llength $slice_pins]}]

  set rows {}
  set distance {}
  foreach corner $::timing_corners {
    foreach key {late early} {
      set flat [expr {[dict get $flat_sums $corner $key] / $flat_count}]
      set own  [dict get $at_reference $corner $key]
      dict set distance $corner $key [expr {$flat - $own}]
      set range {}
      foreach part {pin slew after} {
        set values [dict get $ranges $corner$key,$part]
        lappend range [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
      }
      lappend rows [format "  %-3s %-5s top reference %6.1f  top mean %6.1f  slice pins %6.1f to %6.1f, slew %4.1f to %4.1f, after pin %6.1f to %6.1f  flat mean %6.1f  distance %5.1f" \
        $corner $key $own [expr {[dict get $sums $corner $key] / $count}] {*}$range $flat [expr {$flat - $own}]]
    }
  }

  set slow [lindex $::timing_corners 0]
  set fast [lindex $::timing_corners 0]
  foreach corner $::timing_corners {
    if {[dict get $at_reference $corner late] > [dict get $at_reference $slow late]} {
      set slow $corner
    }
    if {[dict get $at_reference $corner early] < [dict get $at_reference $fast early]} {
      set fast $corner
    }
  }
  set setup [dict get $distance $slow late]
  set hold  [dict get $distance $fast early]
  move_port_delays $delays [dict create -max $setup -min $hold]
  set moved [llength $delays]

  set out [open $::stage_dir/reports/flat_reference_$label.txt w]
  puts $out "flat reference of $clock ($label): $count top registers, [llength $slice_pins] slices of $per registers, ps from the ideal edge"
  puts $out "  top reference pin [get_full_name $reference]"
  puts $out [join $rows "\n"]
  puts $out [format "  %d port delays moved as if the reference came later by %.1f ps for -max (%s late) and %.1f ps for -min (%s early)" \
    $moved $setup $slow $hold $fast]
  close $out
  puts [exec cat $::stage_dir/reports/flat_reference_$label.txt]
}

# Each ECO stage reads its constraints and then the extracted wires of every
# corner before it times anything, so the delays are moved as soon as the
# last corner's wires are read, once in the session. The report is named
# after the stage's script (and its round).
set ::flat_reference_corners {}
proc flat_reference_after_spef {command code result op} {
  if {$code != 0 || [info exists ::flat_reference_moved]} {
    return
  }
  set at [lsearch -exact $command -corner]
  if {$at < 0} {
    error "read_spef without -corner in a session of corners $::timing_corners"
  }
  dict set ::flat_reference_corners [lindex $command [expr {$at + 1}]] 1
  foreach corner $::timing_corners {
    if {![dict exists $::flat_reference_corners $corner]} {
      return
    }
  }
  set ::flat_reference_moved 1
  set label [file rootname [file tail [info script]]]
  if {[info exists ::env(ECO_ROUND)]} {
    append label _$::env(ECO_ROUND)
  }
  eco_flat_reference $label
}
trace add execution read_spef leave flat_reference_after_spef

# Port paths at each corner, and the clock's late arrival at the top's own
# registers and at the slices' clock pins. The slice view adds its own tree
# beyond the pin, which the flat check counts.
proc eco_level_summary {out label} {
  if {![info exists ::flat_reference_moved]} {
    error "the port delays were not moved to the flat reference before the summary"
  }
  set data_inputs [all_inputs -no_clocks]
  foreach corner $::timing_corners {
    puts $out [format "%-12s %-3s input_setup_ps %8s  output_setup_ps %8s  input_hold_ps %8s  output_hold_ps %8s" \
      $label $corner \
      [port_slack_ps $corner max -from $data_inputs] [port_slack_ps $corner max -to [all_outputs]] \
      [port_slack_ps $corner min -from $data_inputs] [port_slack_ps $corner min -to [all_outputs]]]
  }

  set registers {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $ref]} continue
    set master [[ord::get_db] findMaster $ref]
    if {$master ne "NULL" && [$master isBlock]} continue
    lappend registers $pin
  }
  set block_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_register_clock"] {
      lappend block_pins $pin
    }
  }
  set source [lindex [get_property [get_clocks clk_core] sources] 0]
  set root [get_property $source arrival_max_rise]
  puts $out [format "%-12s     clock_latest_ps  registers %8s  block_pins %8s  (%d and %d pins)" $label \
    [latest_arrival_ps $registers $root] [latest_arrival_ps $block_pins $root] \
    [llength $registers] [llength $block_pins]]
}
