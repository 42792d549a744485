# ----------------------------------------------------------------------------
# spef_stitch.tcl : top SPEF with the slice port nets joined in
# ----------------------------------------------------------------------------

# OpenSTA annotates a net that crosses into a block read with -path only at
# pin capacitance, so every net between the top and a slice lost its wire.
# This writes the top's SPEF with each such net extended by the slice's own
# port net, from the same pin inward, as one network. The slices' inner nets
# are still read with read_spef -path.

lassign $argv design top_netlist slice_spef top_spef out_spef
foreach file [list $top_netlist $slice_spef $top_spef] {
  if {![file exists $file]} {
    error "missing input $file"
  }
}

# Slice instances, by name without escapes
set instances {}
set file [open $top_netlist]
while {[gets $file line] >= 0} {
  if {[regexp "^\\s*$design\\s+\\\\?(\\S+)" $line -> name]} {
    dict set instances $name 1
  }
}
close $file
if {[dict size $instances] == 0} {
  error "no instance of $design in $top_netlist"
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# A name with its *NUMBER prefix replaced from the name map
proc expand {map token} {
  if {[regexp {^\*([0-9]+)(.*)$} $token -> index rest]} {
    if {![dict exists $map $index]} {
      error "name *$index is not in the name map"
    }
    return [dict get $map $index]$rest
  }
  return $token
}

proc unit {line} {
  if {![regexp {^\*[CR]_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value name]} {
    error "unparsed unit line: $line"
  }
  set scales {FF 1e-15 PF 1e-12 NF 1e-9 UF 1e-6 OHM 1.0 KOHM 1e3}
  if {![dict exists $scales [string toupper $name]]} {
    error "unknown unit in: $line"
  }
  return [expr {$value * [dict get $scales [string toupper $name]]}]
}

# The end of a coupling capacitor that lies on the net itself. Names are
# compared as strings, since bus names hold brackets that a glob would read.
proc own_end {net pins first second} {
  set prefix [plain $net]:
  foreach node [list $first $second] {
    if {[string first $prefix [plain $node]] == 0 || [plain $node] in $pins} {
      return $node
    }
  }
  error "coupling capacitor $first $second touches no node of $net"
}

proc scaled {value factor} {
  return [join [lmap part [split $value :] {format %.6g [expr {$part * $factor}]}] :]
}

# ----------------------------------------------------------------------------
# Slice port nets
# ----------------------------------------------------------------------------

# port -> {total conns caps resistors}, names expanded; conns are
# {pin direction} pairs, caps {node value}, resistors {node node value}
set ports   {}
set map     {}
set units   {}
set section header
set net     ""
set file [open $slice_spef]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string match //* $line]} continue
  set words [regexp -all -inline {\S+} $line]
  set key [lindex $words 0]
  switch -exact -- $key {
    *C_UNIT - *R_UNIT { dict set units $key [unit $line] }
    *NAME_MAP { set section map }
    *PORTS    { set section ports }
    *POWER_NETS - *GROUND_NETS - *DEFINE - *PDEFINE { set section header }
    *R_NET - *D_PNET - *R_PNET {
      error "$key is not supported, in $slice_spef"
    }
    *D_NET {
      set section conn
      set net [expand $map [lindex $words 1]]
      set total [lindex $words 2]
      set conns {}
      set caps {}
      set resistors {}
      set net_ports {}
    }
    *CONN { set section conn }
    *CAP  { set section cap }
    *RES  { set section res }
    *END {
      if {[llength $net_ports] > 1} {
        error "slice net $net joins the ports $net_ports"
      }
      if {[llength $net_ports] == 1} {
        dict set ports [plain [lindex $net_ports 0]] [list $total $conns $caps $resistors [lindex $net_ports 0]]
      }
      set section none
    }
    *P {
      lappend net_ports [expand $map [lindex $words 1]]
    }
    *I {
      lappend conns [expand $map [lindex $words 1]] [lindex $words 2]
    }
    default {
      switch $section {
        map {
          if {![regexp {^\*([0-9]+)$} $key -> index]} {
            error "unparsed name map line in $slice_spef: $line"
          }
          dict set map $index [lindex $words 1]
        }
        cap {
          if {[llength $words] == 3} {
            lappend caps [expand $map [lindex $words 1]] [lindex $words 2]
          } elseif {[llength $words] == 4} {
            # Coupling to another net is taken to ground, as read_spef does
            # without -keep_capacitive_coupling
            set pins [lmap {pin direction} $conns {plain $pin}]
            lappend pins {*}[lmap port $net_ports {plain $port}]
            lappend caps [own_end $net $pins [expand $map [lindex $words 1]] [expand $map [lindex $words 2]]] \
              [lindex $words 3]
          } else {
            error "unparsed capacitance in $slice_spef: $line"
          }
        }
        res {
          if {[llength $words] != 4} {
            error "unparsed resistor in $slice_spef: $line"
          }
          lappend resistors [expand $map [lindex $words 1]] [expand $map [lindex $words 2]] [lindex $words 3]
        }
        ports - header - none {}
        default {
          error "unparsed line in $slice_spef: $line"
        }
      }
    }
  }
}
close $file
set slice_units $units
if {[dict size $ports] == 0} {
  error "no port nets in $slice_spef"
}

# ----------------------------------------------------------------------------
# Top nets
# ----------------------------------------------------------------------------

# A top net that reaches slice pins gets, for each, the slice's port net:
# the pin becomes an inner node where both networks meet, the slice's pins
# are named by their instance path, and its inner nodes are renumbered on
# the top net.
proc top_node {name} {
  upvar 1 rename rename
  set key [plain $name]
  return [expr {[dict exists $rename $key] ? [dict get $rename $key] : $name}]
}

proc slice_node {name} {
  upvar 1 inner inner count count net net base base
  set key [plain $name]
  if {![dict exists $inner $key]} {
    dict set inner $key $net:[expr {$base + [incr count]}]
  }
  return [dict get $inner $key]
}

proc join_net {header body} {
  global ports instances map divider cap_factor res_factor
  set net [expand $map [lindex $header 1]]
  set total [lindex $header 2]
  set conns {}
  set caps {}
  set resistors {}
  set joints {}
  set section conn
  foreach words $body {
    set key [lindex $words 0]
    switch -- $key {
      *CONN { set section conn; continue }
      *CAP  { set section cap;  continue }
      *RES  { set section res;  continue }
    }
    switch $section {
      conn {
        set pin [expand $map [lindex $words 1]]
        set owner [plain [join [lrange [split $pin :] 0 end-1] :]]
        set port  [plain [lindex [split $pin :] end]]
        if {$key eq "*I" && [dict exists $instances $owner] && [dict exists $ports $port]} {
          dict set joints [plain $pin] [list $pin $owner $port]
        } else {
          lappend conns [lreplace $words 1 1 $pin]
        }
      }
      cap {
        if {[llength $words] == 3} {
          lappend caps [expand $map [lindex $words 1]] [lindex $words 2]
        } elseif {[llength $words] == 4} {
          set pins [lmap conn $conns {plain [lindex $conn 1]}]
          lappend pins {*}[dict keys $joints]
          lappend caps [own_end $net $pins [expand $map [lindex $words 1]] [expand $map [lindex $words 2]]] \
            [lindex $words 3]
        } else {
          error "unparsed capacitance on $net: $words"
        }
      }
      res {
        if {[llength $words] != 4} {
          error "unparsed resistor on $net: $words"
        }
        lappend resistors [expand $map [lindex $words 1]] [expand $map [lindex $words 2]] [lindex $words 3]
      }
    }
  }
  if {[dict size $joints] == 0} {
    return ""
  }

  # Nodes of the top net keep their names, apart from the joined pins
  set rename {}
  set base 0
  dict for {key joint} $joints {
    incr base 1000000
    dict set rename $key $net:$base
  }
  set cap_lines {}
  set res_lines {}
  foreach {name value} $caps {
    lappend cap_lines "[top_node $name] $value"
  }
  foreach {from to value} $resistors {
    lappend res_lines "[top_node $from] [top_node $to] $value"
  }

  set base 0
  dict for {key joint} $joints {
    incr base 1000000
    lassign $joint pin owner port
    lassign [dict get $ports $port] slice_total slice_conns slice_caps slice_resistors slice_port
    set total [expr {$total + $slice_total * $cap_factor}]
    set instance [join [lrange [split $pin :] 0 end-1] :]
    set inner [dict create [plain $slice_port] $net:$base]
    set count 0
    foreach {slice_pin direction} $slice_conns {
      dict set inner [plain $slice_pin] $instance$divider$slice_pin
      lappend conns [list *I $instance$divider$slice_pin $direction]
    }
    foreach {name value} $slice_caps {
      lappend cap_lines "[slice_node $name] [scaled $value $cap_factor]"
    }
    foreach {from to value} $slice_resistors {
      lappend res_lines "[slice_node $from] [slice_node $to] [scaled $value $res_factor]"
    }
  }

  set lines {}
  lappend lines "*D_NET $net [format %.6g $total]" *CONN
  foreach conn $conns {
    lappend lines [join $conn " "]
  }
  lappend lines *CAP
  set index 0
  foreach line $cap_lines {
    lappend lines "[incr index] $line"
  }
  lappend lines *RES
  set index 0
  foreach line $res_lines {
    lappend lines "[incr index] $line"
  }
  lappend lines *END ""
  return [join $lines "\n"]
}

set map     {}
set units   {}
set divider /
set section header
set joined  0
set in  [open $top_spef]
set out [open $out_spef w]
while {[gets $in line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  set key [lindex $words 0]
  switch -exact -- $key {
    *DIVIDER { set divider [lindex $words 1] }
    *C_UNIT - *R_UNIT { dict set units $key [unit $line] }
    *NAME_MAP { set section map }
    *PORTS - *POWER_NETS - *GROUND_NETS { set section other }
    *D_NET {
      if {![info exists cap_factor]} {
        foreach unit {*C_UNIT *R_UNIT} {
          if {![dict exists $units $unit] || ![dict exists $slice_units $unit]} {
            error "no $unit line in the SPEF headers"
          }
        }
        set cap_factor [expr {[dict get $slice_units *C_UNIT] / [dict get $units *C_UNIT]}]
        set res_factor [expr {[dict get $slice_units *R_UNIT] / [dict get $units *R_UNIT]}]
      }
      set header $words
      set body {}
      set section net
      continue
    }
    *END {
      if {$section eq "net"} {
        set text [join_net $header $body]
        if {$text eq ""} {
          puts $out [join $header " "]
          foreach words $body {
            puts $out [join $words " "]
          }
          puts $out *END
        } else {
          puts $out $text
          incr joined
        }
        set section other
        continue
      }
    }
    default {
      if {$section eq "map" && [regexp {^\*([0-9]+)$} $key -> index]} {
        dict set map $index [lindex $words 1]
      }
    }
  }
  if {$section eq "net"} {
    if {[llength $words] && ![string match //* $key]} {
      lappend body $words
    }
  } else {
    puts $out $line
  }
}
close $in
close $out
if {$joined == 0} {
  error "no top net in $top_spef reaches a slice port"
}
puts "spef_stitch: $joined top nets joined to slice port nets of [dict size $instances] instances"
