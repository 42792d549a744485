..
   ---------------------------------------------------------------------------
   make_signoff_01.rst : first whole make signoff from a clean checkout
   ---------------------------------------------------------------------------

=========================================================
make_signoff_01: Whole Rebuild and Sign-off, Clean Checkout
=========================================================

1 Run
=====

``make signoff`` ran in a fresh clone of commit ``05efd28`` with an empty
``build/`` folder and HOME, on the build machine (15 cores, 48 GB), from
11:17 to 13:55 on 2026-12-22 (``/usr/bin/time``: 2 h 37 min 31 s wall, peak
resident memory of one process 27.6 GB, 901% CPU on average). Nothing was
carried over from earlier builds: the machine had been replaced, and every
database was made again from committed files. The stage times are those of
``build/signoff/logs/stages.csv``:

=================== ========== ========== ========== ======
Stage               Start      End        Wall       Exit
=================== ========== ========== ========== ======
xcheck, latency     11:17:37   11:17:45   8 s        0
slice-final         11:17:37   12:14:14   56 min     0
slice-final-views   12:14:14   12:14:56   42 s       0
scan-sim-slice      12:14:14   12:16:11   2 min      0
check-utilization   12:14:14   12:14:20   6 s        0
signoff-slice       12:14:56   12:40:49   26 min     0
top-layout          11:17:37   12:42:30   1 h 25 min 0
top-bumps           12:42:30   12:42:37   7 s        0
top-final (GDS)     12:42:37   12:43:06   29 s       0
check-hold, -slvt,  12:42:30   12:42:53   23 s       0
check-channel
scan-sim-top        12:42:30   12:46:21   4 min      0
check-insertion-eco 12:42:30   12:50:58   8 min      2
check-flat-FF       12:50:58   13:04:01   13 min     0
check-flat-SS       13:04:01   13:17:10   13 min     2
top-views           13:17:10   13:17:55   45 s       0
signoff-top         12:43:06   13:55:07   1 h 12 min 2
=================== ========== ========== ========== ======

The critical path was the top's layout (1 h 25 min) and its sign-off
(1 h 12 min). Every stage took less than half its planned time (doc/plan.rst
section 14 planned 2 h 17 min for the slice's flow and 2 h 26 min for the
top's sign-off); the slice's detailed route took 36 min and peaked at
27.0 GB. The two ECO levels are not yet stages of the run.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS vbw_slice: 29 passed; not applicable: lock, frozen, antenna,
   levels, faults
   SIGNOFF FAIL vbw_top (not signed off): 21 passed; failed: macros, routing,
   ir, drc, lvs, slack, record; open: electrical; not applicable: lock,
   frozen, antenna, rebuilt, faults

The slice's ``rebuilt`` check passed (4 of 4): the committed views in
``views/vbw_slice`` equal those that this run built. Its figures equal
signoff_slice_05's. The top's figures equal those of top_route_08 (flat
setup +2.0 ps, latest clock arrival 626.6 ps, 5 slew pins at 339.0 ps), so
the top flow repeats its result at 14 threads.

The top's failures, from its report:

.. code-block:: text

   FAIL  macros   fail pending/lef/vbw_slice: nothing fails under the pending row: remove the row
   FAIL  slack    fail pending/setup/func/SS, pending/output_setup/func/SS: nothing fails: remove the rows
   FAIL  ir       fail drop/VDD: 2.121 % (at most 2), 13.4 mV at g_slice[7].u_slice (758.16, 100.623)
                  fail pending/drop/VSS: nothing fails under the pending row: remove the row
   FAIL  drc      fail gds/wires (as lvs)
                  fail rule/V1.M2.EN.2: 36268; rule/M3.S.6: 1356; rule/M2.S.6: 176;
                       rule/V1.S.3: 11; rule/M4.S.2: 4
                  fail pending/rule/M6.W.3: nothing fails: remove the row
   FAIL  routing  fail rules/Min_Area/M2: 38611; Corner_Spacing M2 to M7: 2335;
                       Lef58EolKeepOut, Lef58SpacingEndOfLine, Metal_Spacing on M3 and M4: 18
   FAIL  lvs      fail gds/wires: 9 wires, vias or pins of the database are missing from
                       the GDS: on M2 at 368.214 193.203 um, ... and 4 more
   FAIL  record   fail setup_slack_ns: 0.002271, recorded as -0.043678
   OPEN  electrical  5 slew pins at SS, worst 0.339 ns at output23324/A

The fixes of signoff_top_04's misses hold: ``macros`` (routed slice views),
``slack`` (both setup endpoints), the VSS drop (now within 2%), and M6.W.3
(the three-width trunk rule). The VDD drop fell from 3.90% to 2.121%.

3 Diagnosis of the routing and DRC faults
=========================================

The router of ``5_4_repair`` ended with 0 violations, and the faults lie in
the top's own logic. The ``5_5_eco`` stage (``flow/scripts/route_eco.tcl``)
extracts parasitics with ``extract_parasitics`` and then saved the same
session's database. The extraction reorders each net's wire: the wire
encoding of sampled nets shrank from 115, 147 and 109 entries in
``5_4_repair.odb`` to 57, 70 and 52 in ``5_5_eco.odb`` (nets ``_00000_``,
``_00001_``, ``_00002_``), and the database shrank from 178.6 to 166.1 MB.
The Min_Area faults on M2 and the V1 enclosure markers are what a route
without the router's patches shows. The finish stage saves ``6_final``
before it extracts, which is why top_route_07 (whose final came straight
from a repair round) passed ``routing``.

The fix (commit 1e7cd75): the ECO stage makes its swaps again on a
fresh copy of the source database, read with ``odb::read_db``, checks that
each cell had the master it had in the analysed session, and saves only that
copy. Its run and sign-off are recorded in section 5.

4 The LVS miss
==============

Each of the five listed points lies on an M2 wire whose last point the DEF
gives with an explicit extension of 0, 3 nm beyond the point before, for
example net ``net29506``: ``M1 ( 368793 193815 ) VIA12 VIA23 ( * 193203 )
VIA23 ( 368220 * ) ( 368217 * 0 )``. The database extends the segment that
ends at x = 368.220 by the default half width, to 368.211, and the 3-nm
segment has no extension; the missing shape's centre, 368.214, is the
middle of 368.211 to 368.217. The GDS, streamed from the DEF by
``flow/scripts/stream.py`` through KLayout's DEF reader, ends the wire at
368.217. The DEF holds 14,076 such last points, and only 9 shapes are
reported missing, so the reader's rule was not worked out further. No fix
was made.

5 After the ECO stage's fix
===========================

With the fix of section 3, ``make top-final THREADS=14`` made ``5_5_eco``
again (the same 7 swaps; ``5_5_eco.odb`` now 178.6 MB like its source, and
the wire encodings of the sampled nets equal to ``5_4_repair``'s), then
``6_final`` and the GDS. ``signoff run signoff/vbw_top.toml --only
lvs,routing,drc -j 6 --out build/signoff/vbw_top_fix`` then read:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 802 s
   PASS  routing      6 of 6 items passed, 1544 s
   PASS  drc          3 of 3 items passed, 4023 s (775 of 3872 windows)

The LVS miss of section 4 is gone with it: the DEF written from the fresh
database gives those wires as separate segments, which the stream keeps.
The other checks were not run again on this database, so the top's
remaining misses are the VDD drop (2.121%) and the 5 slew pins of the run
above, and a whole top sign-off on the fixed database is still to be run.
