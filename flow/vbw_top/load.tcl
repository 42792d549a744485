# ----------------------------------------------------------------------------
# load.tcl : views, design and constraints of a top stage
# ----------------------------------------------------------------------------

source $::env(TOP_SCRIPTS)/settings.tcl

# Views

read_lef $::env(TOP_TECH_LEF)
foreach lef $::env(TOP_CELL_LEFS) { read_lef $lef }
read_lef $::env(TOP_VIEW_LEF)
source $::env(TOP_PLATFORM)/liberty_suppressions.tcl
foreach lib $::env(TOP_LIBS_SS) { read_liberty $lib }

# Design

if {[info exists stage_input] && [file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_verilog $::env(TOP_DIR)/1_synth.v
  link_design vbw_top
}

# Parasitics estimate

source $::env(TOP_PLATFORM)/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10

# Constraints. OpenSTA only warns when a lookup matches nothing, so the
# lookups are wrapped to stop the stage instead.

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::lenient_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::lenient_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "SDC: COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(TOP_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::lenient_$command ::$command
}
