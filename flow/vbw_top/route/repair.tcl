# ----------------------------------------------------------------------------
# repair.tcl : top settings of the repair stage after routing
# ----------------------------------------------------------------------------

# Input ports whose nearest load lies further than this (um) get a buffer at
# the port: the AHB inputs on the south edge reach the logic between the
# slice rows through 190 um of the channel (signoff_top_03).
set port_buffer_distance 100
set port_buffer_cell     BUFx16f_ASAP7_75t_R

# Hold margin of the repair. top_route_06 routed the input ports' wires with
# less delay than the global route's repair had counted on and read -9.4 ps
# at FF, and sign-off read 0.7 ps worse than the flow (-10.1 ps); the margin
# covers the second routing of the repaired nets.
set repair_hold_margin_ps 8
