# ----------------------------------------------------------------------------
# image.tcl : layout picture of a stage database
# ----------------------------------------------------------------------------

read_db $::env(STAGE_DIR)/$::env(IMAGE_DB).odb

# The straps would hide the cells, and without a display the layers cannot
# be switched off, so the picture is taken with the grid removed from the
# session's copy of the design.
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
