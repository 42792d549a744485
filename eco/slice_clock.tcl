# ----------------------------------------------------------------------------
# slice_clock.tcl : the ECO slice's register clock arrivals from its clock pin
# ----------------------------------------------------------------------------

# The top holds the slices as timing views, which carry no registers, while
# flat timing counts the mean clock arrival over the slices' registers too.
# This session gives the top's ECO stages the slice's share of that mean:
# the number of registers that the mean counts and their mean late and
# early arrival after the clock pin, at each corner, on the ECO slice's
# wires extracted with the updated rules. The ports take no driver, as in
# the slice's timing views, which the top reads. The arrival after the pin
# grows with the slew at the pin (4.8 ps at SS from 0 to 40 ps on the
# frozen slice of make_signoff_08), so it is given for a range of slews, from
# which the top reads each pin's own.

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
source [file dirname [info script]]/clock_arrivals.tcl
set file $::env(CLOCK_FILE)
set spef $stage_dir/7_eco_final.spef
if {![file exists $spef]} {
  error "missing input $spef"
}

open_stage_corners 7_eco_final
set ::timing_view 1
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
  read_spef -corner $corner $spef
}

set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "the slice has [llength $clocks] clocks, and this file serves one"
}
set clock [get_full_name [lindex $clocks 0]]
set source [lindex [get_property [lindex $clocks 0] sources] 0]
set slews     {0 20 40 60 80}
set table     {}
foreach slew $slews {
  set_input_transition $slew [get_ports [get_full_name $source]]
  set registers [register_arrivals $clock]
  set sums      [sum_arrivals $registers]
  set at_pin    [pin_arrivals $source $clock rise]
  set count     [dict size $registers]
  if {[dict exists $table registers] && [dict get $table registers] != $count} {
    error "the register count changed with the slew at the pin"
  }
  dict set table registers $count
  foreach corner $timing_corners {
    if {![dict exists $sums $corner] || ![dict exists $at_pin $corner]} {
      error "no $clock arrival at $corner"
    }
    foreach key {late early} {
      set mean [expr {[dict get $sums $corner $key] / $count - [dict get $at_pin $corner $key]}]
      dict set table $corner $slew $key [format %.2f $mean]
    }
  }
}

# One Tcl dictionary: the design, its clock and clock pin, the register
# count, and at each corner, for each slew at the pin in ps, the mean late
# and early arrival after the pin
set out [open $file w]
puts $out "# written by eco/slice_clock.tcl from [file tail $stage_dir]/7_eco_final"
puts $out [list design $design]
puts $out [list clock $clock]
puts $out [list pin [get_full_name $source]]
puts $out [list registers [dict get $table registers]]
foreach corner $timing_corners {
  puts $out [list $corner [dict get $table $corner]]
}
close $out
puts [exec cat $file]
