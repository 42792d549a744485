# ----------------------------------------------------------------------------
# flat_timing.tcl : whole-block slack, clock insertion and skew
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/kit.tcl
source $::env(LEVEL_DIR)/settings.tcl

set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set sdc_file    $::env(FLAT_SDC)
set top_netlist $::env(FLAT_TOP_NETLIST)
set netlist     $::env(FLAT_SLICE_NETLIST)
set joined_spef $::env(FLAT_JOINED_SPEF)
set slice_spef  $::env(FLAT_SLICE_SPEF)
set dry_run     $::env(FLAT_DRY_RUN)
if {$corner ni {SS FF} || $mode ni {func shift}} {
  error "unknown corner $corner or mode $mode"
}
foreach file [list $sdc_file $top_netlist $netlist $joined_spef $slice_spef] {
  if {![file exists $file]} {
    error "missing input $file"
  }
}

set failures 0

proc judge {key item value limit ok} {
  set verdict [expr {$ok ? "pass" : "FAIL"}]
  puts [format "%-16s %-6s %-3s %-28s %10s   limit %-10s %s" \
    $key $::mode $::corner $item $value $limit $verdict]
  if {!$ok} {
    incr ::failures
  }
}

# Report text of a command, also printed to the log
proc capture {command {quiet 0}} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {!$quiet} {
    puts $text
  }
  if {$status} {
    error $message
  }
  return $text
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# The top places the same three flavours as the slice
foreach lib [kit_liberty $corner] {
  read_liberty $lib
}
read_verilog $netlist
read_verilog $top_netlist
link_design vbw_top

set slices [get_cells -quiet -filter "ref_name == $design" *]
if {[llength $slices] != 8} {
  error "[llength $slices] instances of $design in the top netlist, not 8"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Inner slice nets from each copy, then the top's nets joined with the
# slice port nets (spef_stitch.tcl)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}
read_spef $joined_spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean arrival, with the tree
set ::clock_tree_built 1
foreach line [split [capture [list read_sdc $sdc_file]] "\n"] {
  if {[regexp {STA-[0-9]+.*not found} $line]} {
    error "constraint matches nothing: $line"
  }
}

set_propagated_clock [all_clocks]

# The top's constraints see the slices as blocks, so the derate for the
# SRAMs' typical-only view is added here as in the slice's own constraints.
foreach macro $macro_masters {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register untimed in shift mode. The case is moved from
# the port to the scan flops, and the gates then pass the clock as they do
# with SE at 1.
if {$mode eq "shift"} {
  set scan_enable [get_ports scan_en]
  set held [sta::pin_case_logic_value [sta::get_port_pin $scan_enable]]
  if {$held ne "1"} {
    error "scan_en is not held at 1 in shift mode"
  }
  unset_case_analysis $scan_enable
  set flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  set_case_analysis 1 [get_pins -of_objects $flops -filter "name == SE"]

  # The scan-port AND gates also take scan_en, and without the case they
  # time the enable's buffer tree to the scan outputs as a path. Their
  # scan_en inputs get the case too. An inverter in the tree would turn
  # the held value, so it stops the check.
  set gate_inputs {}
  foreach pin [get_fanout -from $scan_enable -flat] {
    if {[get_property $pin direction] ne "input"} continue
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match INV* $ref]} {
      error "inverter $ref in the scan_en tree"
    }
    if {[regexp {^(BUF|HB|SDF|ICG)} $ref]} continue
    lappend gate_inputs $pin
  }
  if {[llength $gate_inputs] > 0} {
    set_case_analysis 1 $gate_inputs
  }
  puts "shift: scan_en held at 1 on [llength $flops] scan flops and [llength $gate_inputs] gate inputs"
}

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# Every driver with a load annotated, every register clocked, every
# endpoint constrained. Unused SRAM outputs, unused inputs and the tree's
# dummy loads drive nothing and have no parasitics.
set annotation [capture {report_parasitic_annotation -report_unannotated} 1]
if {![regexp {Found (\d+) unannotated drivers.(.*)Found (\d+) partially unannotated drivers} \
      $annotation -> unannotated listed partial]} {
  error "unparsed report_parasitic_annotation"
}
set bare 0
foreach name [split [string trim $listed] "\n"] {
  set name [string trim $name]
  if {$name eq ""} continue
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set others 1
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
    set others 0
  } else {
    error "unannotated driver $name not found"
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > $others} {
    puts "no parasitics on the net of $name"
    incr bare
  }
}
judge flat_timing "driven nets without parasitics" [expr {$bare + $partial}] 0 [expr {$bare + $partial == 0}]
set unchecked [capture {check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks}]
judge flat_timing "check_setup lines" [llength [split [string trim $unchecked] "\n"]] 0 \
  [expr {[string trim $unchecked] eq ""}]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set infinite 1e29
if {$corner eq "SS"} {
  set worst [sta::worst_slack_cmd max]
  judge flat_timing "setup WNS ps" [ps $worst] ">= 0" [expr {$worst >= 0 && $worst < $infinite}]
  judge flat_timing "setup TNS ps" [ps [sta::total_negative_slack_cmd max]] "0" \
    [expr {[sta::total_negative_slack_cmd max] == 0}]
  report_checks -path_delay max -group_path_count 5 -digits 1
}
set worst [sta::worst_slack_cmd min]
judge flat_timing "hold WNS ps" [ps $worst] ">= 0" [expr {$worst >= 0 && $worst < $infinite}]
report_checks -path_delay min -group_path_count 5 -digits 1

# ----------------------------------------------------------------------------
# Release of rst_fabric_n
# ----------------------------------------------------------------------------

# The rise of rst_fabric_n drops ahb_hreadyout, which the AHB master samples
# at the next clk_fabric edge, so it must be timed as a clk_fabric input with
# the port budget of the limits, in setup at SS and in hold at both corners.
# A path under an exception, or none, fails.
set release_budget [dict get {func 470.0 shift 2000.0} $mode]
set release_sides [expr {$corner eq "SS" ? {max min} : {min}}]
foreach side $release_sides {
  set report [capture [list report_checks -rise_from [get_ports rst_fabric_n] \
    -to [get_ports ahb_hreadyout] -path_delay $side -digits 1]]
  set item [expr {$side eq "max" ? "release setup slack ps" : "release hold slack ps"}]
  if {[string match "*No paths found*" $report]} {
    judge reset_release $item none ">= 0" 0
    continue
  }
  if {![regexp {Path Group: ([^\n]+)} $report -> group] ||
      ![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+\^ input external delay$} $report -> external] ||
      ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
    error "unparsed report of the rst_fabric_n release"
  }
  set expected [expr {$side eq "max" ? $release_budget : 0.0}]
  if {$group ne "clk_fabric" || $external != $expected} {
    judge reset_release $item "$group, input $external" "clk_fabric, input $expected" 0
    continue
  }
  judge reset_release $item $slack ">= 0" [expr {$slack >= 0}]
}

# ----------------------------------------------------------------------------
# Port reference
# ----------------------------------------------------------------------------

# The port delays count from the register nearest the mean clock arrival of
# every register of the block, which the constraints chose through the
# sign-off machine's at_mean_arrival. Its arrivals are printed for
# comparison with the top's own timing, whose mean counts the top's
# registers alone.
foreach clock {clk_core clk_fabric} {
  set words [at_mean_arrival $clock]
  if {[lindex $words 2] ne "-reference_pin"} {
    if {$dry_run} {
      puts "port reference of $clock: none before the clock tree (dry run)"
      continue
    }
    error "no reference register of $clock"
  }
  set pin  [lindex $words 3]
  set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
  puts [format "port reference of %s: %s, late %.1f ps, early %.1f ps after the ideal edge (information)" \
    $clock [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - $edge}] \
    [expr {[get_property $pin arrival_min_rise] - $edge}]]
}

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------

# Late arrival of clk_core at every flop, latch and SRAM clock pin, from
# the port, with the late derate. Clock gates are not sinks. Skew is the
# spread of these late arrivals over the whole block.
if {$corner eq "SS"} {
  set root [get_property [sta::get_port_pin [get_ports clk_core]] arrival_max_rise]
  set arrivals {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [list [expr {$arrival - $root}] [get_full_name $pin]]
  }
  if {[llength $arrivals] == 0} {
    error "clk_core reaches no register"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0]   earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  puts [format "clk_core: %d clock pins, root %.1f ps, earliest %.1f ps at %s, latest %.1f ps at %s" \
    [llength $arrivals] $root $earliest $earliest_pin $latest $latest_pin]
  judge clock_insertion "latest arrival ps" [format %.1f $latest] "595" [expr {$latest <= 595}]

  # Clock paths stage by stage to the latest pin of the top's own registers
  # and of each slice, for the insertion breakdown
  set latest_of {}
  set latest_at {}
  foreach entry $arrivals {
    lassign $entry arrival pin
    set owner [expr {[regexp {^(g_slice\[\d+\]\.u_slice)/} $pin -> slice] ? $slice : "top"}]
    dict set latest_of $owner $pin
    dict set latest_at [expr {$owner eq "top" ? "top" : "slices"}] $arrival
  }

  # The top's own registers are balanced to the slices and must never set
  # the latest arrival
  if {![dict exists $latest_at top] || ![dict exists $latest_at slices]} {
    error "no clk_core register of the top or of the slices"
  }
  set beyond [expr {[dict get $latest_at top] - [dict get $latest_at slices]}]
  judge clock_balance "top latest past slices ps" [format %.1f $beyond] "<= 0" [expr {$beyond <= 0}]
  dict for {owner pin} $latest_of {
    puts "clock path to the latest pin of $owner: $pin"
    report_checks -from [get_pins $pin] -path_delay max -format full_clock_expanded \
      -fields {fanout capacitance slew} -digits 1
  }
  set spread [expr {$latest - $earliest}]
  judge clock_skew "spread of late arrivals ps" [format %.1f $spread] "100" [expr {$spread <= 100}]

  # OpenSTA's report_clock_skew fails with -clock, so every clock is
  # reported and the clk_core lines are read
  foreach check {setup hold} {
    set skew_report [capture [list report_clock_skew -$check -digits 1]]
    if {![regexp {Clock clk_core\n(.*?)(\nClock |$)} $skew_report -> section] ||
        ![regexp -line "^\\s*(-?\[0-9.\]+)\\s+$check skew\\s*$" $section -> skew]} {
      error "no clk_core $check skew in report_clock_skew"
    }
    puts [format "report_clock_skew -%s clk_core %s ps (information)" $check $skew]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A run on databases from before the top's clock tree is an exercise of
# this script, whatever its figures
if {$dry_run} {
  puts "flat timing $mode $corner: dry run without a top clock tree, no verdict"
  exit 2
}
if {$failures > 0} {
  puts "flat timing $mode $corner: $failures items failed"
  exit 1
}
puts "flat timing $mode $corner: passed"
