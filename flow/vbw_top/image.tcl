# ----------------------------------------------------------------------------
# image.tcl : rectangles of a top database for its layout picture
# ----------------------------------------------------------------------------

read_db $::env(TOP_IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(TOP_IMAGE_BOXES) w]

proc put_box {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

put_box $out die [$block getDieArea]
foreach row [$block getRows] { put_box $out row [$row getBBox] }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    put_box $out slice [$inst getBBox]
  } elseif {[$inst isPlaced] && ![string match TAPCELL* [$master getName]]} {
    set kind [expr {[string match SDF* [$master getName]] ? "flop" : "cell"}]
    put_box $out $kind [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] { put_box $out pin [$pin getBBox] }
}
close $out
