# ----------------------------------------------------------------------------
# check_banned_levels.tcl : no banned instance at any level
# ----------------------------------------------------------------------------

source [file dirname [info script]]/banned.tcl

set banned [read_banned $::env(BANNED_LIST)]
if {![file readable $::env(CHECK_DB)]} {
  error "database $::env(CHECK_DB) cannot be read"
}
read_db $::env(CHECK_DB)
set db    [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  error "database $::env(CHECK_DB) holds no placed block"
}

# ----------------------------------------------------------------------------
# Hardened blocks and their netlists
# ----------------------------------------------------------------------------

# CHECK_NETLISTS pairs each hardened block with its final netlist. Kit
# memories (CHECK_MACROS) hold no standard cell and need none.
set netlists [dict create {*}$::env(CHECK_NETLISTS)]
set memories $::env(CHECK_MACROS)
set placements {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$master getName]
  if {[lsearch -exact $memories $name] >= 0} continue
  if {![dict exists $netlists $name]} {
    error "hardened block $name has no netlist in CHECK_NETLISTS"
  }
  dict incr placements $name
}
dict for {name file} $netlists {
  if {![dict exists $placements $name]} {
    error "$name is given a netlist but is not placed in [$block getName]"
  }
}

# Instances by master in a flat netlist of one module, as write_verilog
# gives it. Every statement must be a declaration, an assignment or a cell
# instance, and every cell must be a master of the database or a memory.
proc netlist_instances {file module} {
  if {![file readable $file]} {
    error "netlist $file cannot be read"
  }
  set in [open $file]
  set text [read $in]
  close $in
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all -line {//.*$} $text " " text
  if {[regsub -all {\mendmodule\M} $text ";" text] != 1} {
    error "netlist $file does not hold exactly one module"
  }

  set found {}
  set count 0
  set modules 0
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {$statement eq ""} continue
    if {[regexp {^module (\S+) ?\(} $statement -> name]} {
      if {$name ne $module} {
        error "netlist $file holds module $name, not $module"
      }
      incr modules
      continue
    }
    if {[regexp {^(input|output|inout|wire|assign) } $statement]} continue
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*) (\\\S+|[A-Za-z_][A-Za-z0-9_$]*) ?\(.*\)$} $statement -> master name]} {
      error "unparsed statement in $file: [string range $statement 0 120]"
    }
    if {[$::db findMaster $master] eq "NULL" && [lsearch -exact $::memories $master] < 0} {
      error "netlist $file uses $master, which is neither a kit cell nor a memory"
    }
    if {[dict exists $::banned $master]} {
      dict lappend found $master [string trimleft $name "\\"]
    }
    incr count
  }
  if {$modules != 1 || $count == 0} {
    error "netlist $file holds no instance of module $module"
  }
  return [list $count $found]
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set report $::env(CHECK_REPORT)
set top_name [$block getName]
set top_total 0
set lines {}
dict for {master names} [banned_instances $block $banned] {
  incr top_total [llength $names]
  foreach name $names {
    lappend lines "instance $top_name $master $name"
  }
}
puts [format "check_banned: %s %d instances, %d banned (list of %d masters)" \
  $top_name [llength [$block getInsts]] $top_total [dict size $banned]]

set out [open $report w]
puts $out [format "%-16s %10s %10s %8s %12s" level placements instances banned "banned, all"]
puts $out [format "%-16s %10d %10d %8d %12d" $top_name 1 [llength [$block getInsts]] $top_total $top_total]
set total $top_total
dict for {name file} $netlists {
  lassign [netlist_instances $file $name] count found
  set copies [dict get $placements $name]
  set banned_here 0
  dict for {master names} $found {
    incr banned_here [llength $names]
    foreach instance $names {
      lappend lines "instance $name $master $instance"
    }
  }
  puts $out [format "%-16s %10d %10d %8d %12d" $name $copies $count $banned_here [expr {$copies * $banned_here}]]
  puts [format "check_banned: %s netlist %s, %d instances, %d banned, %d placements" \
    $name $file $count $banned_here $copies]
  incr total [expr {$copies * $banned_here}]
}
foreach line $lines {
  puts $out $line
}
close $out

if {$total > 0} {
  error "$total banned instances remain across the levels, see $report"
}
puts "check_banned: no banned instance at any level"
