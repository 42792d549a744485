..
   ---------------------------------------------------------------------------
   signoff_slice_03.rst : sign-off run of the rebuilt slice
   ---------------------------------------------------------------------------

==============================================
signoff_slice_03: Sign-off of the Rebuilt Slice
==============================================

1 Run
=====

``signoff run signoff/vbw_slice.toml -j 7 --record --out build/signoff/vbw_slice``
judged the slice of slice_route_02 (``6_final.odb``, ``6_final.gds`` and the
synthesized netlist) in both modes at SS, TT and FF, from commit ``32d1bf0``
on. It ran beside the top's sign-off, the project's flat timing and a
function run, so it took 90 minutes, and wrote 18 figures to
``runs/signoff.csv``. The verdict:

.. code-block:: text

   SIGNOFF FAIL vbw_slice (not signed off): 25 passed; failed: slack; open:
   electrical; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults, record

DRC, LVS, routing, gate simulation, clocks, IR drop and power passed. Its
die is 205.2 x 177.12 um (36,345 um2 in the figures), 0.432 um wider than
the frozen outline, because the outline script follows the synthesized
area.

2 Results
=========

The checks' own lines:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 730 s
   OPEN  electrical   7 of 13 items passed, 959 s
   FAIL  slack        29 of 36 items passed, 963 s
   PASS  crossings    2 of 2 items passed, 1105 s
   PASS  power        3 of 3 items passed, 3071 s
   PASS  clocks       10 of 10 items passed, 4115 s
   PASS  ir           2 of 2 items passed, 4672 s
   PASS  gatesim      24 of 24 items passed, 4703 s

``slack`` failed on setup at SS and on hold at every corner:

.. code-block:: text

   fail setup/func/SS: -0.008049 ns (at least 0), u_ctrl.raw_batch[1]$_SDFF_PN0_/QN to
     u_lanes.g_group[1].g_lane[1].u_lane.stage_old[26]$_SDFF_PP0_/D; 28 of 22594 endpoints miss
   fail hold/func/FF: -0.00709 ns (at least 0), fill_rsp_data[137] to fill_rsp_data_q[137]$_DFF_P_/D;
     9 of 22594 endpoints miss

``electrical`` stayed open on its rows, with more pins than they gave
(53, 43 and 78 pins over 320 ps at SS, TT and FF, worst 367.5 ps at
``place11653/A``). The rows in ``signoff/pending`` now carry these figures,
and the slack misses have rows of their own.

3 Not Checked
=============

The fakeram macros have no layout and are black boxes in LVS and DRC, and
their power is what Liberty states.
