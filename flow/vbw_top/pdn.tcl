# ----------------------------------------------------------------------------
# pdn.tcl : spine rails, straps over the slices, M8 and M9 mesh
# ----------------------------------------------------------------------------

set stage_input $::env(TOP_DIR)/2_1_floorplan.odb
source $::env(TOP_SCRIPTS)/load.tcl
source $::env(TOP_SCRIPTS)/checks.tcl

# Supply nets

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails exist only in the spine, where the rows are. The M5 and M6 straps stop
# at the slices, whose outlines block M1 to M6, and M7 to M9 run over them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}

# pdngen's default via arrays break the cut spacing between M6 and M7 and
# between M8 and M9, so those connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The slices' M6 supply pins join the M7 straps that cross them
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE \
  -orient {R0 MX} -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

check_supplies
write_db $::env(TOP_DIR)/2_2_pdn.odb
