# ----------------------------------------------------------------------------
# floorplan.tcl : die, spine rows, slices, pins and taps
# ----------------------------------------------------------------------------

source $::env(TOP_SCRIPTS)/load.tcl
source $::env(TOP_SHARED)/scan_swap.tcl

# Synthesis buffers go, so that placement and repair start clean
remove_buffers

set block  [ord::get_db_block]
set um     [$block getDbUnitsPerMicron]
proc to_um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set slice        [[ord::get_db] findMaster $slice_master]
set slice_width  [to_um [$slice getWidth]]
set slice_height [to_um [$slice getHeight]]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

set row_height 0
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} { set row_height [to_um [$site getHeight]] }
}
proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-6) * $grid}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-6) * $grid}] }

# The width follows from four slices a row, at a slice pitch on the common
# grid of sites and tracks. The 2:1 outline then fixes the spine, which must
# still hold the grown cell area at the spine density. A wider channel, up to
# its limit, buys spine height at half its added width.
set field_x0 [snap_up $margin $slice_grid]
set field_y0 [snap_up $margin $row_height]
set pitch   [snap_up [expr {$slice_width + $channel}] $slice_grid]
while 1 {
  set channel_used [expr {$pitch - $slice_width}]
  set field_x1      [snap_up [expr {$field_x0 + 3 * $pitch + $slice_width}] $slice_grid]
  set die_width    [expr {$field_x1 + $field_x0}]
  set die_height   [expr {round($die_width / $aspect * $um) / double($um)}]
  set field_y1      [expr {$field_y0 + [snap_down [expr {$die_height - $margin - $field_y0}] $row_height]}]
  set spine_ratio  [expr {$field_y1 - $field_y0 - 2 * $slice_height}]
  set spine_cells  [expr {$cell_area * $cell_growth / $spine_density / ($field_x1 - $field_x0) + 2 * $spine_halo}]
  puts [format "floorplan: channel %.3f um, die %.3f x %.3f um, spine %.3f um (2:1), %.3f um needed for cells" \
    $channel_used $die_width $die_height $spine_ratio $spine_cells]
  if {$spine_ratio >= $spine_cells} break
  if {$pitch + $slice_grid - $slice_width > $channel_max + 1e-6} {
    error "floorplan: the cells need a spine of $spine_cells um, the 2:1 outline leaves $spine_ratio"
  }
  set pitch [expr {$pitch + $slice_grid}]
}
set slice_pitch $pitch
puts [format "floorplan: slice %.3f x %.3f um, cells %.1f um2" $slice_width $slice_height $cell_area]

# The buses along the spine run on the horizontal layers above the rails. The
# placement stage routes nothing, so a spine too low for them is reported here
# and judged at global routing.
set tracks_per_um 0.0
foreach layer {M4 M6} {
  set tracks_per_um [expr {$tracks_per_um + 1.0 / [to_um [[[[ord::get_db] getTech] findLayer $layer] getPitch]]}]
}
set spine_buses [expr {$spine_nets / ($tracks_per_um * $spine_track_use) + 2 * $spine_halo}]
puts [format "floorplan: %d spine nets need %.3f um at %.0f%% of the M4 and M6 tracks" \
  $spine_nets $spine_buses [expr {100 * $spine_track_use}]]
if {$spine_buses > $spine_ratio} {
  puts [format "floorplan: warning, the spine is %.3f um short for its buses" [expr {$spine_buses - $spine_ratio}]]
}

# The core takes the whole die but a thin ring, so that the margins and the
# channels hold rows for the port buffers, the clock trunk and repeaters.
set core_x0 [snap_up $core_inset $slice_grid]
set core_y0 [snap_up $core_inset $row_height]
set core_x1 [expr {$die_width - $core_x0}]
set core_y1 [expr {$core_y0 + [snap_down [expr {$die_height - 2 * $core_y0}] $row_height]}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(TOP_PLATFORM)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

source $::env(TOP_SCRIPTS)/slices.tcl

# ----------------------------------------------------------------------------
# Rows and blockages
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $spine_halo -halo_width_y $spine_halo -row_min_width $min_row_width

set spine_y0 [expr {$field_y0 + $slice_height + $spine_halo}]
set spine_y1 [expr {$field_y1 - $slice_height - $spine_halo}]
set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[to_um [$box yMin]] >= $spine_y0 - 1e-6 && [to_um [$box yMax]] <= $spine_y1 + 1e-6} {
    incr kept
  }
}
puts [format "floorplan: %d spine rows, %.3f um between the slice rows" \
  $kept [expr {$field_y1 - $field_y0 - 2 * $slice_height}]]

# Global placement keeps the top's logic in the spine: the slice rows are
# blocked over the full width, margins and channels included. The placement
# stage lifts these blockages before repair, so that port buffers and
# repeaters legalize next to their pins instead of in the spine.
foreach {y0 y1} [list $core_y0 [expr {$field_y0 + $slice_height + $spine_halo}] \
                      [expr {$field_y1 - $slice_height - $spine_halo}] $core_y1] {
  odb::dbBlockage_create $block [expr {round($core_x0 * $um)}] [expr {round($y0 * $um)}] \
    [expr {round($core_x1 * $um)}] [expr {round($y1 * $um)}]
}

tapcell -distance $tap_distance -halo_width_x 0 -halo_width_y 0 \
  -tapcell_master TAPCELL_ASAP7_75t_$::env(TOP_PRIMARY_VT) \
  -endcap_master  TAPCELL_ASAP7_75t_$::env(TOP_PRIMARY_VT)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source $::env(TOP_SCRIPTS)/pins.tcl

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

source $::env(TOP_SCRIPTS)/checks.tcl
check_slices
check_constraints

write_db $::env(TOP_DIR)/2_1_floorplan.odb
