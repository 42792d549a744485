# ----------------------------------------------------------------------------
# handoff_sdc_check.tcl : hand-off constraints against sign-off port slacks
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/kit.tcl
source $::env(LEVEL_DIR)/settings.tcl

set corner    $::env(CHECK_CORNER)
set folder    $::env(CHECK_FOLDER)
set sdc_file  $::env(CHECK_SDC)
set reference $::env(CHECK_SLACKS)
set netlist   $folder/$design.v
set spef      $folder/$design.spef
set block_lib {}
if {[info procs kit_cell_liberty] ne ""} {
  set block_lib $::env(CHECK_BLOCK_LIB)
}
foreach file [concat $sdc_file $reference $netlist $spef $block_lib] {
  if {![file exists $file]} {
    error "handoff_sdc_check: missing input $file"
  }
}

# Slacks are printed to 0.001 ps
set tolerance_ps 0.01

# ----------------------------------------------------------------------------
# Written file
# ----------------------------------------------------------------------------

# The file must stand alone: no other file sourced, no procedure of this
# flow or of the build machine, no register of the block as reference
set text [exec cat $sdc_file]
foreach pattern {{^\s*source\s} {^\s*proc\s} {\-reference_pin} {at_mean_arrival} {mean_clock_arrival}} {
  if {[regexp -line $pattern $text line]} {
    puts "handoff_sdc_check FAIL [file tail $sdc_file] depends on the build session: $line"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Session on the hand-off files only
# ----------------------------------------------------------------------------

if {[info procs kit_cell_liberty] ne ""} {
  set libraries [concat [kit_cell_liberty $corner] $block_lib]
} else {
  set libraries [kit_liberty $corner]
}
foreach lib $libraries {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} message]
set messages [sta::redirect_string_end]
puts $messages
if {$status} {
  puts "handoff_sdc_check FAIL [file tail $sdc_file] does not read: $message"
  exit 1
}
if {[regexp -line {^.*(Error|STA-[0-9]+.*not found).*$} $messages line]} {
  puts "handoff_sdc_check FAIL [file tail $sdc_file]: $line"
  exit 1
}
read_spef $spef

# ----------------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------------

# Gated registers are timed in shift mode too, as in the writer's session
source $::env(FLOW_SCRIPTS)/handoff_timing.tcl
move_shift_case $scan_enable_port

set expected {}
set in [open $reference]
gets $in
while {[gets $in line] >= 0} {
  if {[llength $line] != 4} {
    error "handoff_sdc_check: unparsed line in $reference: $line"
  }
  lassign $line kind name setup hold
  dict set expected [list $kind $name] [list $setup $hold]
}
close $in

set differ   0
set worst    0.0
set compared 0
dict for {key found} [handoff_slacks] {
  if {![dict exists $expected $key]} {
    puts "[join $key] is missing from $reference"
    incr differ
    continue
  }
  foreach check {setup hold} want [dict get $expected $key] got $found {
    incr compared
    if {$want eq "none" || $got eq "none"} {
      set same [expr {$want eq $got}]
    } else {
      set gap   [expr {abs($want - $got)}]
      set same  [expr {$gap <= $tolerance_ps}]
      set worst [expr {max($worst, $gap)}]
    }
    if {!$same} {
      puts [format "%-5s %-40s %-5s sign-off %10s  hand-off %10s" {*}$key $check $want $got]
      incr differ
    }
  }
  dict unset expected $key
}
foreach key [dict keys $expected] {
  puts "[join $key] of $reference has no slack here"
  incr differ
}

set verdict [expr {$differ == 0 ? "pass" : "FAIL"}]
puts [format "handoff_sdc_check %s %s: %d slacks compared, %d differ, largest gap %.4f ps (within %.2f)" \
  $verdict [file tail $sdc_file] $compared $differ $worst $tolerance_ps]
exit [expr {$differ == 0 ? 0 : 1}]
