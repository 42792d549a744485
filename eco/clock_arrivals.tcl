# ----------------------------------------------------------------------------
# clock_arrivals.tcl : late and early register clock arrivals by corner
# ----------------------------------------------------------------------------

# The constraints count every port delay from the register nearest the mean
# clock arrival of the registers that the session holds (at_mean_arrival of
# the sign-off machine's SDC procedures). These procedures read the same
# registers through the same procedures and give the late and the early
# arrival of each, in ps from the clock's ideal edge, at every corner of the
# session. The session must have read its constraints and its wires.

# {corner {late ps early ps}} of the clock's paths to one pin at its edge
proc pin_arrivals {pin clock edge} {
  set vertex [lindex [$pin vertices] 0]
  set found  {}
  foreach side {max min} key {late early} {
    dict for {tag time} [::clock_arrival::edges $vertex $edge $side] {
      lassign $tag name corner
      if {$name ne $clock} continue
      set ps [sta::time_sta_ui $time]
      if {[dict exists $found $corner $key]} {
        set ps [tcl::mathfunc::$side $ps [dict get $found $corner $key]]
      }
      dict set found $corner $key $ps
    }
  }
  if {![dict size $found]} {
    error "no $clock arrival at [get_full_name $pin]"
  }
  return $found
}

# {pin {corner {late ps early ps}}} over the registers that the mean counts,
# each at its active edge
proc register_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $pins]} {
    error "$clock reaches no register, or its tree is not propagated"
  }
  set found {}
  dict for {pin corners} $pins {
    set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
    dict set found $pin [pin_arrivals $pin $name $edge]
  }
  return $found
}

# {corner {late ps early ps}}: the sum over the pins of register_arrivals
proc sum_arrivals {arrivals} {
  set sums {}
  dict for {pin corners} $arrivals {
    dict for {corner times} $corners {
      foreach key {late early} {
        if {![dict exists $times $key]} {
          error "no $key arrival at [get_full_name $pin] at $corner"
        }
        set value [dict get $times $key]
        if {[dict exists $sums $corner $key]} {
          set value [expr {$value + [dict get $sums $corner $key]}]
        }
        dict set sums $corner $key $value
      }
    }
  }
  return $sums
}
