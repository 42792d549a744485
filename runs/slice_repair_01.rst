..
   ---------------------------------------------------------------------------
   slice_repair_01.rst : slice repair after routing, routed again
   ---------------------------------------------------------------------------

==============================================
slice_repair_01: Slice Repair After Routing
==============================================

1 Run
=====

``make slice-repair THREADS=8`` ran ``flow/scripts/route_repair.tcl`` on the
routed database of slice_route_01, and ``make slice-final slice-final-views``
then finished the repaired database (``FINAL_SOURCE=5_3_repair``) to fill,
netlist, SPEF, GDS and the views for the top. The top's detailed route ran on
the same machine at 8 threads throughout.

The stage extracts the routed wires, repairs on them at SS and FF, legalizes
only the new and resized cells (every other cell is locked while the placer
runs), and routes again. The repair found:

.. code-block:: text

   route repair: 2 gates upsized, 146 nets changed
   [INFO RSZ-0034] Found 10 slew violations.
   [INFO RSZ-0038] Inserted 11 buffers in 10 nets.
   [INFO RSZ-0094] Found 23 endpoints with setup violations.
   [INFO RSZ-0051] Resized 27 instances: 2 up, 0 up match, 0 down, 25 VT
   [INFO RSZ-0032] Inserted 26 hold buffers.

The two cloned clock gates whose flops read over 65 ps of clock slew at SS
(``u_lanes.g_group[1].u_load_gate.u_icg_15`` with 34 flops and
``u_lanes.g_group[3].u_load_gate.u_icg_4``, 67.3 and 67.0 ps) took the
ICGx8DC cell.

2 Routing Again
===============

The first attempt removed the wires of the 146 changed nets only. The
router does not work incrementally on a routed database: its track
assignment took every net again (355,642 vertical wires, as in the first
route), and the new routes met the old wires of other nets.

.. code-block:: text

   Completing 60% with 1792411 violations.
   elapsed time = 00:13:55, memory = 32526.85 (MB).

That run was stopped. The stage now removes every signal wire and routes all
nets afresh along the guides of the incremental global route. It converged
in eight passes (the first route took six):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21568.
   [INFO DRT-0199]   Number of violations = 3316.
   [INFO DRT-0199]   Number of violations = 2409.
   [INFO DRT-0199]   Number of violations = 94.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:50:42, elapsed time = 01:17:47, memory = 25099.79 (MB), peak = 28831.54 (MB)

3 Results
=========

The figures are the finish stage's, on the extracted SPEF at SS and FF.

====================================== ================== ==================
Figure                                 slice_route_01     slice_repair_01
====================================== ================== ==================
Setup WNS / TNS at SS                  -13.9 / -57.9 ps   +3.4 / 0.0 ps
Hold WNS at SS / FF                    +6.9 / +1.4 ps     +9.5 / +1.6 ps
Hold WNS, ``scan_en`` free             +1.4 ps            +1.6 ps
Pins over the 320 ps slew limit        68                 28
Worst slew                             383.9 ps           349.5 ps
Router violations                      0                  0
Cell and macro area, utilization       18,807 um2, 54%    18,812 um2, 54%
====================================== ================== ==================

The slice's LEF is unchanged, so the top's routing against the views of
slice_route_01 stays valid.

4 Left Open
===========

27 ``SE`` pins of cloned clock gates in ``u_tile_in`` (up to 349.5 ps) and
one output buffer's input (338.5 ps) still exceed 320 ps. The repair's
``repair_design`` saw the buffered nets without parasitics
(``EST-0027 no estimated parasitics``), so it judged the new nets by wire
load and stopped early. A repair on global-route estimates with a larger
slew margin is the next step; a second round costs another full route.

The clock-pin slew at TT is not measured by this stage. It is judged by the
sign-off run on this database (signoff_slice_02).

5 Layout
========

.. image:: slice_repair_01.png
