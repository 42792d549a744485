..
   ---------------------------------------------------------------------------
   slice_route_02.rst : slice rebuilt on the raw park RTL, routed and repaired
   ---------------------------------------------------------------------------

=================================================
slice_route_02: Slice Rebuilt, Routed and Repaired
=================================================

1 Run
=====

``make slice-final slice-final-views THREADS=8`` rebuilt the slice from
synthesis at commit ``053f309``, on the RTL with the raw park, the row engine
and the same-line rule. The slice outline, pins and macro places are the
frozen ones. The top's stages ran on the same machine at 6 threads from the
slice's global route on (top_route_05), so the stage times below are longer
than on an idle machine.

``make slice-grt-views`` wrote the LEF and the SS and FF Liberty of the
globally routed slice, which the top took in place of the routed views so
that it could be built beside the slice's detailed route.

2 Stages
========

The figures up to global route are the stage reports, with placement
estimates up to the tree and global-route parasitics after it.

====================================== ==================
Figure                                 slice_route_02
====================================== ==================
Cells at synthesis (SLVT share)        69,725 (19.0%)
Placement: WNS at SS, hold             +5.3 ps, +12.6 ps
Tree: WNS at SS, hold at FF            +4.4 ps, -10.0 ps
Tree: flops from the clock pin         161.2 to 208.4 ps (mean 182.6)
Tree: SRAMs from the clock pin         178.4 to 201.0 ps
Global route: WNS at SS before repair  -67.6 ps (TNS -14,890.9 ps)
Global route: WNS at SS after repair   0.0 ps
Global route: hold at SS / FF          +16.1 / +6.0 ps
Global route: overflow, hold cells     0, 441 (32.1 um2)
====================================== ==================

The router converged in eight passes (1 h 30 min, 26.1 GB peak):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21449.
   [INFO DRT-0199]   Number of violations = 3469.
   [INFO DRT-0199]   Number of violations = 2473.
   [INFO DRT-0199]   Number of violations = 79.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

3 Routed Without Repair
=======================

To gain time for the top, the routed database was first finished without the
repair stage (``SLICE_FINAL_SOURCE=5_2_route``). On the extracted SPEF it
read:

.. code-block:: text

   SS  wns_ps     -56.3
   SS  tns_ps    -615.4
   SS  hold_ps      0.4
   FF  hold_ps      1.4

The worst path runs from ``fill_rsp_beat_q[1]`` to the raw row macro
``u_raw_store.g_macro[4].u_row_sram.u_macro``, and 145 pins broke the slew
or capacitance limit, led by the scan-enable pins of the raw row capture
gates (388.2 ps against 320). The routed wires read slower than the global
route's estimate, which the stage had repaired to 0.0 ps. That result was
not signed off, and the repair stage was run:

.. code-block:: text

   [INFO RSZ-0034] Found 22 slew violations.
   [INFO RSZ-0038] Inserted 14 buffers in 21 nets.
   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0038] Inserted 25 buffers in 15 nets.
   [INFO RSZ-0094] Found 84 endpoints with setup violations.
   [INFO RSZ-0051] Resized 34 instances: 3 up, 0 up match, 0 down, 31 VT
   [INFO RSZ-0032] Inserted 19 hold buffers.
   route repair: 0 gates upsized, 213 nets changed

The route after the repair converged in its passes with no violation left
(1 h 48 min, 28.8 GB peak, beside the top's repair route):

.. code-block:: text

   gates upsized               0
   nets changed              213
   router violations           0

4 Results
=========

The finish stage's figures on the extracted SPEF:

====================================== ================== ==================
Figure                                 without repair     slice_route_02
====================================== ================== ==================
Setup WNS / TNS at SS                  -56.3 / -615.4 ps  -8.0 / -90.5 ps
Hold WNS at SS / FF                    +0.4 / +1.4 ps     +5.3 / +2.2 ps
Pins over the slew or cap limit        145                78
Cell and macro area, utilization       18,848 um2, 54%    18,858 um2, 54%
====================================== ================== ==================

The repair met the paths that it judged, but the wires it routed again read
slower, and 28 endpoints still miss at SS, led by
``u_ctrl.raw_batch[1]`` to ``u_lanes.g_group[1].g_lane[1].u_lane.stage_old[26]``.
The repair costs a full detailed route, so a second round did not fit the
session. The routed slice's scan chains shift (``scan-sim: PASS, 4 chains,
10493 flops``), the SLVT share is 15.20% (11,253 of 74,050 cells) and the
hold buffers 2.44% of the cell area. Sign-off is recorded in
signoff_slice_03.

.. image:: slice_route_02.png
