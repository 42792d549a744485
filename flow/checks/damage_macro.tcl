# ----------------------------------------------------------------------------
# damage_macro.tcl : placed copy with record B flipped
# ----------------------------------------------------------------------------

read_db $::env(STAGE_DIR)/3_place.odb

set flipped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match *record_b* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
    incr flipped
  }
}
if {$flipped != 1} {
  error "record B not found"
}
write_db $::env(DAMAGED_DB)
