# ----------------------------------------------------------------------------
# banned.tcl : banned master list and instance count
# ----------------------------------------------------------------------------

# Rows of the list: master, reason, LVT twin or "-"
proc read_banned {file} {
  if {![file readable $file]} {
    error "banned master list $file cannot be read"
  }
  set banned {}
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+(xp33|slvt-flop|slvt-latch|slvt-clock-gate)\s+(\S+)\s*$} $line -> master reason twin]} {
      close $in
      error "unparsed line in $file: $line"
    }
    dict set banned $master [list $reason $twin]
  }
  close $in
  if {[dict size $banned] == 0} {
    error "banned master list $file is empty"
  }
  return $banned
}

# Instances of banned masters in the block, by master
proc banned_instances {block banned} {
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $banned $master]} {
      dict lappend found $master [$inst getName]
    }
  }
  return $found
}

proc write_banned_report {file found} {
  set total 0
  set out [open $file w]
  dict for {master names} $found {
    puts $out [format "%-32s %6d" $master [llength $names]]
    incr total [llength $names]
  }
  puts $out [format "%-32s %6d" total $total]
  dict for {master names} $found {
    foreach name $names {
      puts $out "instance $master $name"
    }
  }
  close $out
  return $total
}
