..
   ---------------------------------------------------------------------------
   make_signoff_06.rst : rebuild of the mended RTL, led by hand after an hour
   ---------------------------------------------------------------------------

=====================================================================
make_signoff_06: Rebuild of the Mended RTL, Frozen Levels First
=====================================================================

1 Run
=====

The build machine was replaced between sessions, and no built database was
left. The slice of the mended RTL (function_02) was built first by hand
(slice_route_05, commit ``605da8c``), and its views were committed at
``5b9e2e2``. ``make signoff`` then started at 03:57 on 2026-12-25 in the
working checkout, with ``SIGNOFF_FLAGS=--record`` because every figure of
the mended design moves, and with the flat timing runs, the own ECO checks
and the hand-off set to wait for both top sign-offs. The slice's stages were
already built and ran as no-ops.

The ECO slice's route stopped at 04:10 (section 4), and the stage runner
then started the slice's sign-off and, for the ECO checks, the same route
again, which was killed by hand. Both make processes
of the runner were killed at 04:17, which left the slice's sign-off and the
top's layout running, and the rest was led by hand in the same checkout.
The top's sign-off ran with ``-j 4`` (8 in ``flow/signoff.mk``) so that it
could run beside the ECO slice's router.

2 Stages
========

From ``build/signoff/logs/stages.csv`` up to 04:17 and the hand log after
it, all times UTC on 2026-12-25:

=======================  ========  ========  ==========  ==============================
Stage                    Start     End       Wall        Exit
=======================  ========  ========  ==========  ==============================
slice-final, -views      03:57     03:57     0 s         0 (built in slice_route_05)
xcheck, latency          03:57     03:57     11 s        0
check-utilization        03:57     03:57     10 s        0
scan-sim-slice           03:57     03:58     1 min       0
eco-slice                03:57     04:10     13 min      2 (DRT-1231, section 4)
eco-slice-checks         04:10     04:15     6 min       2 (its route, killed by hand)
signoff-slice            04:10     04:42     33 min      0 (SIGNOFF PASS, record)
top-layout               03:57     05:59     2 h 02 min  0
eco-slice (again)        04:42     05:35     52 min      2 (in-session retry)
top-bumps, -final        05:59     06:00     1 min       0
top-views                06:00     06:02     2 min       0
check-hold, -slvt,       06:03     06:06     3 min       0
-channel
scan-sim-top             06:06     06:11     5 min       0
eco-slice route 1        05:42     06:09     27 min      137 (killed for memory)
signoff-top              06:02     08:07     2 h 05 min  0 (SIGNOFF PASS, record)
eco-slice route 1        06:12     06:40     28 min      143 (stopped by hand for memory)
handoff-slice, -top      06:49     07:10     20 min      0 (handoff_sdc_02)
check-flat-SS            07:02     07:17     15 min      2 (insertion, pending)
check-flat-FF            07:17     07:32     14 min      0
check-insertion-eco      07:50     07:59     9 min       2 (insertion and setup, pending)
=======================  ========  ========  ==========  ==============================

3 Frozen slice
==============

The slice's sign-off, a ``--record`` run, passed every check and wrote the
slice's rows of ``runs/signoff.csv`` (commit ``32cf5c1``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 368 s
   PASS  gatesim      24 of 24 items passed, 1787 s
   PASS  drc          3 of 3 items passed, 1815 s
   PASS  mutants      2 of 2 items passed, 1884 s
   figures: ... synth_cells=70448 ... cell_area_um2=10873 ... power_mw=54.947
            period_ns=0.943 setup_slack_ns=0.027993 hold_slack_ns=0.007426
   SIGNOFF PASS vbw_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks on the slice: the starting utilization 52.25%, the scan shift
simulation through 4 chains and 10,499 flops, SLVT 15.85% of the standard
cells, and hold buffers 9.89% of the standard-cell area (14,742 cells,
1,074.9 of 10,873.2 um2) against the specification's limit of under 10%.
The 22 ps hold margin of slice_route_05 raised the hold buffers from 4.38%
at release 1.0 to just under the limit, which leaves the kit-update ECO
little room for more.

4 ECO slice
===========

The ECO's first repair (``7_1_eco_repair``) ran as before, but its route
stopped 30% into the first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_lanes.g_group\[0\].g_lane\[0\].u_lane.old0_sx\[6\]$_DFF_P_/SE does not have access point
   Error: eco_route.tcl, 88 DRT-1231

The pin's own net was not touched by the repair. A retry of the route in
the same session, with every signal wire removed after the error (commit
``e0de523``), kept the 2,420 violations of the stopped run through all its
passes and ended with them. The route now runs again in a session of its
own with every signal wire removed (``ECO_ROUTE_AFRESH``, commit
``89a4d51``), which make starts after a route that stopped on DRT-1231. In
this run that new session was started by hand. Its first start was killed
by the kernel for memory after 27 minutes, beside the top's sign-off and
the top's scan simulation. The second start was stopped by hand at 06:40,
in its first pass at 27.6 GB, when the top's sign-off reached its timing
sessions (12.0 GB for the runner and 7.1 GB for each session) and the
machine had no memory left. The ECO slice was not started again in this
run, so the ECO levels have no result here.

5 Top
=====

The top's layout on the committed views of the mended slice, from the
top's stage reports:

====================================== ==================
Figure                                 make_signoff_06
====================================== ==================
Own cells at synthesis                 29,948
Placement: WNS at SS after repair      +40.8 ps, hold +11.3 ps
Tree: WNS at SS, hold at SS / FF       +17.7 ps, +11.1 / +3.5 ps
Global route: WNS at SS, hold SS / FF  +25.8 ps, +11.9 / +6.0 ps
Global route: overflow, hold cells     0, 622 (45.4 um2)
Detailed route: WNS at SS, hold at FF  -4.3 ps, -7.8 ps
Detailed route: router violations      0
Repair round 1 (4,466 nets): WNS, hold -8.7 ps (1 endpoint), +2.8 ps FF
Repair round 2 (197 nets): WNS, hold   +10.0 ps, +13.1 / +6.8 ps
Final: WNS at SS, hold SS / FF         +10.0 ps, +13.1 / +6.8 ps
====================================== ==================

Round 2 took the one failing endpoint (``u_rast_in.input_valid``) from
-8.7 ps to +11.2 ps with one resized cell. The own checks on the top:
SLVT 8.91% of the standard cells, hold buffers 7.96%, the widest channel
between slices 10.368 um, 8 slices legal, and the scan shift through 36
chains and 95,546 flops.

6 Flat timing of the frozen levels
==================================

``make check-flat-SS`` and ``make check-flat-FF`` on the routed slice and
top, with the slice's SPEF stitched into each of the eight copies:

.. code-block:: text

   flat_timing      func   SS  setup WNS ps                       12.8   limit >= 0       pass
   flat_timing      func   SS  hold WNS ps                        13.1   limit >= 0       pass
   clock_insertion  func   SS  latest arrival ps                 637.1   limit 595        FAIL
   clock_skew       func   SS  spread of late arrivals ps         83.7   limit 100        pass
   flat_timing      shift  SS  hold WNS ps                         2.8   limit >= 0       pass
   flat_timing      func   FF  hold WNS ps                         6.8   limit >= 0       pass
   flat_timing      shift  FF  hold WNS ps                         6.8   limit >= 0       pass

The clock insertion stays open in ``signoff/pending`` (``check-flat-SS``),
now at 637.1 ps against 626.6 ps at release 1.0. Its three attempts are
those of the release. ``make check-insertion-eco``, the same timing with
the kit update's scaled extraction on the frozen databases, read 655.1 ps
and setup -14.5 ps (TNS -27.8 ps), against 645.9 ps and -17.8 ps at
release 1.0; the ECO's repair, which met setup at release 1.0, has not run
on the mended design.

7 Frozen top sign-off
=====================

The top's sign-off (``signoff run signoff/vbw_top.toml --record -j 4``),
from 06:02 to 08:07, passed every check and wrote the top's rows of
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 3433 s
   PASS  routing      6 of 6 items passed, 5048 s
   figures: ... synth_cells=29940 ... cell_area_um2=7715.4 ... power_mw=449.66 period_ns=0.943
            setup_slack_ns=0.006847 hold_slack_ns=0.006804 timed_endpoints=54810 exceptions=24
   SIGNOFF PASS vbw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup reads +6.8 ps at SS against the flow's +10.0 ps.

8 Not run
=========

Not run: both kit-update ECOs (the ECO slice's round 1 route never
finished, section 4), their sign-offs and own checks, the ECO levels'
hand-off, and any release run. The ECO databases and every database of
this run are in the build folder only.
