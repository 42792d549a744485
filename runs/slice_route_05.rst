..
   ---------------------------------------------------------------------------
   slice_route_05.rst : mended slice routed with wider route margins
   ---------------------------------------------------------------------------

=====================================================
slice_route_05: Mended Slice with Wider Route Margins
=====================================================

1 Run
=====

``make slice-final slice-final-views THREADS=8`` rebuilt the slice from
synthesis at commit ``605da8c`` in an empty build folder, on a replacement
machine of 15 cores with nothing else running. The RTL is that of
slice_route_04. One setting changed, in ``flow/vbw_slice/settings.tcl``:
the global route's repair now keeps 50 ps of setup margin (30 before) and
22 ps of hold margin (12 before).

The reason is slice_route_04. Its setup fell by 39.3 ps between global and
detailed route on the encoder's record select (80 loads behind one buffer),
which the 30 ps margin did not cover, and sign-off read the input hold of
``fill_rsp_data[185]`` at FF 17 ps below the global route's +12.0 ps. A
wider margin at global route covers both, where the later repair on the
extracted wires would route the whole slice again (section 4).

The flow took 1 h 26 min: synthesis to the tree 13 min, global route
22 min, detailed route 45 min (27.7 GB peak), finish and views 6 min.

2 Stages
========

The figures up to global route are the stage reports, with placement
estimates up to the tree and global-route parasitics after it.

====================================== ================== ==================
Figure                                 slice_route_05     slice_route_04
====================================== ================== ==================
Cells at synthesis                     70,459             70,459
Placement: WNS at SS, hold             +35.2 ps, +12.6 ps +35.2 ps, +12.6 ps
Tree: WNS at SS, hold at FF            +3.5 ps, -13.3 ps  +3.5 ps, -13.3 ps
Global route: WNS at SS after repair   +41.1 ps           +32.5 ps
Global route: hold at SS / FF          +46.5 / +22.0 ps   +27.4 / +12.0 ps
Global route: overflow                 0                  0
Hold cells (area)                      12,298 (896.9 um2) 4,378 (319.2 um2)
====================================== ================== ==================

The setup repair at global route stopped at +41.1 ps, short of its 50 ps
target. The hold cells are 8.2% of the standard-cell area (10,947.7 um2)
against the specification's 10% (4.38% at release 1.0). The router
converged in six passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21216.
   [INFO DRT-0199]   Number of violations = 3507.
   [INFO DRT-0199]   Number of violations = 2435.
   [INFO DRT-0199]   Number of violations = 80.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

3 Results
=========

The finish stage's figures on the extracted SPEF, and sign-off's ``slack``
check (``signoff run signoff/vbw_slice.toml --only slack``, 7 min):

====================================== ================== ==================
Figure                                 slice_route_05     slice_route_04
====================================== ================== ==================
Flow: setup WNS / TNS at SS (estimate) +28.0 / 0.0 ps     -6.8 / -38.2 ps
Flow: hold WNS at SS / FF (estimate)   +36.5 / +12.5 ps   +22.5 / +4.1 ps
Sign-off: setup, hold (estimate)       +27.99 ps, +7.43   -6.76 ps, -4.96 ps
                                       ps
Cell and macro area, utilization       19,726 um2, 57%    19,147 um2, 55%
Router violations, antenna nets        0, 0               0, 0
====================================== ================== ==================

.. code-block:: text

   PASS  slack        36 of 36 items passed, 413 s
   figures: period_ns=0.943 setup_slack_ns=0.027993 hold_slack_ns=0.007426

Setup lost 13.1 ps between global and detailed route this time. The worst
path now runs from the fill beat register into the write data of raw row
macro 5 (+28.0 ps), and the encoder's record select no longer leads.
Sign-off's hold reads 5.1 ps below the flow's at FF (against 9.1 ps in
slice_route_04).

The views were written one session a corner and committed to
``views/vbw_slice`` (commit ``5b9e2e2``), with the rows ``vbw_slice:slack``
and ``vbw_slice:rebuilt`` taken off the pending list. The whole sign-off of
this database runs in the ``make signoff`` of make_signoff_06.

.. image:: slice_route_05.png

4 Repair stage after routing
============================

slice_route_04 left open why ``route_repair.tcl`` answered "No setup
violations found" against the -6.8 ps that it reported itself. A probe on
this run's routed database read the worst setup slack after each step of
that script's parasitics handling, and started ``repair_timing`` with a
margin of 80 ps so that it would print its starting point:

.. code-block:: text

   PROBE spef: wns 27.99
   PROBE placement estimate: wns 34.21
   PROBE spef read again: wns 27.99
   [INFO RSZ-0094] Found 804 endpoints with setup violations.
          0* | ... |   27.993 | ... | u_raw_store.g_macro\[5\].u_row_sram.u_macro/wd_in[47]

The repair starts from the extracted figure, both as the script leaves it
and with the estimator switched to routed parasitics, so it does not judge
on the placement estimate. The probe left out the two slew repairs that run
before it in the script. The more likely reading of slice_route_04 is that
those slew repairs had already rebuffered the select net of 80 loads (an AO21 at its
far end took 167 ps), so that the path met timing when the setup repair
began.
That was not checked, since slice_route_04's database is gone.

5 Not checked here
==================

The rest of sign-off on this database (function, layout, power and the
record) runs in make_signoff_06. The repair stage after routing was not
run, since the finish reads the detailed route (``SLICE_FINAL_SOURCE``).
