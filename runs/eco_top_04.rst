..
   ---------------------------------------------------------------------------
   eco_top_04.rst : trial of the top ECO's round 2 and final stage
   ---------------------------------------------------------------------------

===============================================================
eco_top_04: Trial of the Top ECO's Round 2 and Final Stage
===============================================================

1 Run
=====

A trial of the ECO scripts of commit ``058c7e4`` at the top: round 2
(``eco/eco_repair.tcl`` with ``ECO_ROUND=2``), its incremental route
(``eco/eco_route.tcl``) and the final threshold-voltage stage
(``eco/eco_vt.tcl``), run one after the other in a scratch stage folder on
eco_top_03's round-1 routed database (``7_2_eco_route.odb``) and its
extraction (``7_3_routed.spef``). The slice views were those of
eco_slice_02 after its final stage. The stages ran at 4 threads and nice 15
beside make_signoff_03, from 04:19 to 05:22 on 2026-12-23: repair 4 min,
route 21 min (peak 8.0 GB), extraction and final stage 3 min.

The question was whether the repeater pass for port-driven wires, which
had not run at the top, splits the ``clk_fabric`` port wire that broke the
slew limit in eco_top_03 (``clkbuf_0_clk_fabric/A`` 331.8 ps against 320).
The trial's databases are not the ECO of record: make_signoff_03 rebuilds
both rounds from the frozen top.

2 Figures
=========

The stages' own readings at SS and FF with the updated extraction, ps:

.. code-block:: text

   round1       SS  setup_wns_ps    -12.2  setup_tns_ps      -21.4  hold_wns_ps     18.7
   round1       FF  setup_wns_ps    110.4  setup_tns_ps        0.0  hold_wns_ps      7.8
   swapped          slew_violations      2  worst_slew_slack_ps    -11.8  cap_violations      0
   vt_swapped   SS  setup_wns_ps      5.2  setup_tns_ps        0.0  hold_wns_ps     14.2
   vt_swapped   FF  setup_wns_ps    131.8  setup_tns_ps        0.0  hold_wns_ps      2.0
   repaired     SS  setup_wns_ps      5.2  setup_tns_ps        0.0  hold_wns_ps     19.3
   repaired     FF  setup_wns_ps    131.8  setup_tns_ps        0.0  hold_wns_ps      8.0
   repaired         slew_violations      0  worst_slew_slack_ps      3.2  cap_violations      0
   repaired         clock_latest_ps  registers    626.7  block_pins    421.3  (11278 and 8 pins)

Round 2's repeater pass placed two repeaters, one of them on the port wire
(``reports/7_3_repeaters.txt``):

.. code-block:: text

   eco2_repeater_1              clk_fabric                                199.3 um   1 loads  at 446.9 99.6
   eco2_repeater_2              net24344                                  143.7 um   1 loads  at 451.3 296.1

Round 2 swapped 28 cells to another threshold voltage, inserted 185 cells
(the two repeaters and 182 hold buffers for 58 endpoints under the hold
margin after the swaps) and routed 271 nets again, with 0 router
violations and 0 antenna nets. Counted against the frozen database: 0
banned instances, 159 resized, 364 inserted, 0 moved.

The final stage read the routed round 2 on its own extraction and swapped
4 cells for setup, none taken back for hold:

.. code-block:: text

   routed     SS  setup_wns_ps      4.6  setup_tns_ps        0.0  hold_wns_ps     19.3
   routed     FF  setup_wns_ps    130.6  setup_tns_ps        0.0  hold_wns_ps      5.4
   routed         slew_violations      0  worst_slew_slack_ps      3.2  cap_violations      0
   swapped    SS  setup_wns_ps      5.4  setup_tns_ps        0.0  hold_wns_ps     19.3
   swapped        clock_latest_ps  registers    626.0  block_pins    421.7  (11278 and 8 pins)

3 Result
========

The port-driven repeater works at the top: the routed and extracted trial
has no slew pin over its limit, where eco_top_03 had one. The pending rows
of the ECO top's slew were removed on this evidence; the sign-off of
make_signoff_03's ECO top judges it. Not run here: the sign-off command,
the finish and the GDS. The latest register arrival of the top's own
registers stays at 626 ps, above the 595 ps limit (``check-flat-SS``).
