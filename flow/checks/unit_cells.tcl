# ----------------------------------------------------------------------------
# unit_cells.tcl : synthesized cells and area by RTL unit
# ----------------------------------------------------------------------------

yosys -import
set level $::env(UNIT_LEVEL)
set out   $::env(UNIT_DIR)
file mkdir $out

# ----------------------------------------------------------------------------
# Settings of the level's own synthesis
# ----------------------------------------------------------------------------

# The slice takes its settings from the files that flow/scripts/synth.tcl
# reads, and the top takes the variables that flow/top.mk hands to
# flow/vbw_top/synth.tcl.
switch $level {
  slice {
    source $::env(FLOW_SCRIPTS)/kit.tcl
    source $::env(LEVEL_DIR)/settings.tcl
    set cell_libraries {}
    set macro_libraries {}
    foreach lib [kit_liberty SS] {
      if {[string match */fakeram* $lib]} {
        lappend macro_libraries $lib
      } else {
        lappend cell_libraries $lib
      }
    }
    set dff_libraries [lsearch -all -inline $cell_libraries *SEQ_${flop_vt}_*]
    set slang_args [list --compat=vcs --top $design]
    dict for {name value} $top_parameters {
      lappend slang_args -G $name=$value
    }
    foreach master $macro_masters {
      lappend slang_args --blackboxed-module $master
    }
    set map_stage    fine
    set wrappers     {vbw_clock_gate vbw_lane}
    set abc_driver   BUFx2_ASAP7_75t_[cell_suffix $flop_vt]
    set abc_load     3.898
    set tie_high     [list TIEHIx1_ASAP7_75t_[cell_suffix $flop_vt] H]
    set tie_low      [list TIELOx1_ASAP7_75t_[cell_suffix $flop_vt] L]
    set buffer       [list BUFx2_ASAP7_75t_[cell_suffix $flop_vt] A Y]
  }
  top {
    set design          vbw_top
    set cell_libraries  $::env(TOP_SYNTH_LIBS)
    set macro_libraries $::env(TOP_MACRO_LIBS)
    set dff_libraries   [list $::env(TOP_DFF_LIB)]
    set dont_use        $::env(TOP_DONT_USE)
    set slang_args      [list --top $design --blackboxed-module vbw_slice]
    set map_stage       coarse
    set wrappers        {vbw_clock_gate vbw_merge_buffer vbw_reset_sync}
    set clock_period_ps $::env(TOP_CLOCK_PS)
    set abc_driver      $::env(TOP_ABC_DRIVER)
    set abc_load        $::env(TOP_ABC_LOAD)
    set tie_high        $::env(TOP_TIEHI)
    set tie_low         $::env(TOP_TIELO)
    set buffer          $::env(TOP_MIN_BUF)
  }
  default {
    error "UNIT_LEVEL must be slice or top, not $level"
  }
}

# ----------------------------------------------------------------------------
# Sources, with every instance kept as its own module
# ----------------------------------------------------------------------------

foreach lib [concat $cell_libraries $macro_libraries] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_slang --keep-hierarchy -D SYNTHESIS --ignore-assertions {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Units are the modules that stay apart through synthesis. Clock gates, lanes,
# merge buffers and the reset synchronizer shells are flattened into the unit
# that holds them.
setattr -mod -set keep_hierarchy 1 vbw_*
foreach wrapper $wrappers {
  setattr -mod -unset keep_hierarchy $wrapper\$*
}

# ----------------------------------------------------------------------------
# Generic synthesis, as in the level's flow
# ----------------------------------------------------------------------------

set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
if {$map_stage eq "fine"} {
  synth -flatten -top $design -run :fine -noabc
  synth -top $design -run fine: -noabc -extra-map $extra_map
} else {
  synth -flatten -top $design -run :fine -noabc -extra-map $extra_map
  synth -top $design -run fine: -noabc
}
chformal -remove
delete t:\$print
opt -purge

splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
foreach lib $dff_libraries {
  dfflibmap -liberty $lib {*}$dont_use_args
}
opt
setundef -zero

set constraint_file $out/abc.constr
set file [open $constraint_file w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load"
close $file
set liberty_args {}
foreach lib $cell_libraries {
  lappend liberty_args -liberty $lib
}
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer
check -assert -mapped

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

foreach lib $macro_libraries {
  lappend liberty_args -liberty $lib
}
tee -o $out/unit_stat.txt stat {*}$liberty_args -top $design

# Standard cells only, so that macros and kept submodules drop out of each
# unit's own figures
tee -q -o $out/unit_cells.txt stat {*}$liberty_args t:*_ASAP7_75t_*

proc read_report {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return [split $text "\n"]
}

# Instances by unit, and the level's standard cells from the hierarchy total
set instances {}
set level_cells 0
set in_hierarchy 0
foreach line [read_report $out/unit_stat.txt] {
  if {[regexp {^=== design hierarchy ===$} $line]} {
    set in_hierarchy 1
  } elseif {[regexp {^=== (\S+) ===$} $line -> module]} {
    dict incr instances [lindex [split $module \$] 0]
  } elseif {$in_hierarchy && [regexp {^\s+(\d+)\s+\S+\s+\S+_ASAP7_75t_\S+$} $line -> count]} {
    incr level_cells $count
  }
}

# Each unit's own standard cells
foreach unit [dict keys $instances] {
  dict set cells $unit 0
  dict set flops $unit 0
  dict set area  $unit 0.0
}
foreach line [read_report $out/unit_cells.txt] {
  if {[regexp {^=== (\S+)( \(partially selected\))? ===$} $line -> module]} {
    set unit [lindex [split $module \$] 0]
  } elseif {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
    dict incr cells $unit $count
  } elseif {[regexp {^\s+(\d+)\s+\S+\s+(DFF|SDF)\S+$} $line -> count]} {
    dict incr flops $unit $count
  } elseif {[regexp {^\s+Chip area for module '\\?(\S+)': (\S+)$} $line -> name value]} {
    if {$name ne $module} {
      error "area of $name found in the section of $module"
    }
    dict set area $unit [expr {[dict get $area $unit] + $value}]
  }
}

set total_cells 0
set total_flops 0
set total_area  0.0
dict for {unit count} $cells {
  incr total_cells $count
  incr total_flops [dict get $flops $unit]
  set total_area [expr {$total_area + [dict get $area $unit]}]
}
if {$total_cells == 0 || $total_cells != $level_cells} {
  error "units hold $total_cells standard cells, the hierarchy $level_cells"
}

set table [open $out/units.txt w]
set row "%-18s %9s %8s %8s %11s %7s"
puts $table [format $row Unit Instances Cells Flops "Area (um2)" Share]
foreach unit [lsort [dict keys $instances]] {
  set unit_area [dict get $area $unit]
  puts $table [format $row $unit [dict get $instances $unit] [dict get $cells $unit] \
    [dict get $flops $unit] [format %.1f $unit_area] \
    [format %.1f%% [expr {100.0 * $unit_area / $total_area}]]]
}
puts $table [format $row total "" $total_cells $total_flops [format %.1f $total_area] 100.0%]
close $table
