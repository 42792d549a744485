# ----------------------------------------------------------------------------
# vt.tcl : permitted masters and threshold-voltage swaps that keep wires
# ----------------------------------------------------------------------------

# The caller sets ::banned (read_banned) and ::dont_use before using these.

# A master that the kit update and the flow's dont-use list both permit
proc permitted {name} {
  if {[dict exists $::banned $name]} {
    return 0
  }
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# The SLVT twin of a combinational cell, which has its footprint and pins,
# or "" when there is none or it is not permitted. Flops, latches and clock
# gates keep their flavour, since the update bans SLVT sequential cells.
proc vt_twin {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return "" }
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} { return "" }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TIE|FILL|DECAP|TAP)} $name]} { return "" }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL" || [llength [get_lib_cells -quiet */[$twin getName]]] == 0} { return "" }
  if {![permitted [$twin getName]]} { return "" }
  return $twin
}

# Worst hold slack at the cell's outputs, ps
proc hold_slack_ps {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Cells on paths under the setup target take their SLVT twins. A swap that
# leaves the cell's hold slack under the hold target is taken back. The
# swaps are kept in ::vt_swapped with their old and new masters.
set vt_swapped {}
proc eco_vt_swaps {label} {
  set setup_target_ps 5.0
  set hold_target_ps  2.0
  set swaps 0
  for {set pass 1} {$pass <= 12} {incr pass} {
    set ends [find_timing_paths -path_delay max -slack_max $setup_target_ps \
      -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} break
    # The cells are named first, since a swap updates the timing and the
    # paths found before it no longer hold
    set cells {}
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        dict set cells [[$iterm getInst] getName] 1
      }
    }
    set path_count [llength $ends]
    set ends {}
    set changed 0
    foreach name [dict keys $cells] {
      set inst [[ord::get_db_block] findInst $name]
      if {[dict exists $::vt_swapped $name]} continue
      set twin [vt_twin $inst]
      if {$twin eq ""} continue
      set before [hold_slack_ps $inst]
      set old [$inst getMaster]
      $inst swapMaster $twin
      set after [hold_slack_ps $inst]
      if {$after < $hold_target_ps && $after < $before} {
        $inst swapMaster $old
        continue
      }
      dict set ::vt_swapped $name [list [$old getName] [$twin getName] $label]
      incr changed
    }
    puts [format "eco vt swaps (%s): pass %d, %d paths under %.1f ps, %d cells swapped" \
      $label $pass $path_count $setup_target_ps $changed]
    incr swaps $changed
    if {$changed == 0} break
  }
  return $swaps
}
