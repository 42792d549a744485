# ----------------------------------------------------------------------------
# kit.tcl : ASAP7 library and LEF lists by corner
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_dir      $::env(KIT_DIR)

# Liberty file stems by group; the date tags are the kit's own
set kit_groups {
  AO     211120
  INVBUF 220122
  OA     211120
  SIMPLE 211120
  SEQ    220123
}

# Standard cells first, so that ps and fF are the session's units
proc kit_liberty {corner} {
  global kit_groups kit_dir platform_dir vt_list macro_masters
  set files {}
  foreach vt $vt_list {
    foreach {group tag} $kit_groups {
      lappend files $kit_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${tag}.lib
    }
  }
  foreach master $macro_masters {
    lappend files $platform_dir/lib/NLDM/$master.lib
  }
  return $files
}

proc kit_lef {} {
  global vt_list platform_dir macro_masters
  set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vt_list {
    lappend files $platform_dir/lef/asap7sc7p5t_28_[cell_suffix $vt]_1x_220121a.lef
  }
  foreach master $macro_masters {
    lappend files $platform_dir/lef/$master.lef
  }
  return $files
}

proc cell_suffix {vt} {
  return [string map {SLVT SL LVT L RVT R} $vt]
}
