# ----------------------------------------------------------------------------
# corners.tcl : slow and fast corners in one session
# ----------------------------------------------------------------------------

set timing_corners {SS FF}

# Setup is judged at SS and hold at both, so both corners are loaded before
# the database. The SRAMs have one view, which serves both corners.
proc open_stage_corners {name} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    foreach lib [kit_liberty $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::stage_dir/$name.odb
  set_dont_use $::dont_use
}

# Worst setup and hold slack and setup TNS of each corner, in ps
proc corner_summary {file} {
  set out [open $file w]
  foreach corner $::timing_corners {
    set scene [sta::find_scene $corner]
    puts $out [format "%-3s wns_ps  %8s" $corner [sta::format_time [sta::worst_slack_scene $scene max] 1]]
    puts $out [format "%-3s tns_ps  %8s" $corner [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]]
    puts $out [format "%-3s hold_ps %8s" $corner [sta::format_time [sta::worst_slack_scene $scene min] 1]]
  }
  close $out
}
