..
   ---------------------------------------------------------------------------
   make_signoff_04.rst : fourth whole make signoff, on a replacement machine
   ---------------------------------------------------------------------------

==========================================================================
make_signoff_04: Whole Rebuild on a Replacement Machine (Not Finished)
==========================================================================

1 Run
=====

The build machine was replaced between sessions, and with it every built
database, so nothing of make_signoff_03 could be read again. ``make
signoff`` ran in a fresh clone of commit ``693e067`` with an empty
``build/`` folder and HOME, on the replacement machine (15 cores, 48 GB,
Xeon at 2.0 GHz), from 11:56:55 on 2026-12-23. The clone took three later
commits while the run went on, each before the stages that read it began:
``867f834`` (the ECO route raises a non-default rule's spacing to the
LEF's; at 12:05), ``b6f2251`` (the ECO route lays wide-rule nets again,
runs/trunk_probe_01.rst; at 14:11, before the slice's ECO started) and
``f26d876`` (input sums through temporary files of their own; at 14:32,
read only by sub-makes that started later). The commits between them change
only documents.

The run was stopped unfinished when the session landed, at about 17:40
(5 h 43 min), in the ECO top's second repair round. Its stages took about twice as long as in make_signoff_03,
and three stages failed at the same second on a fault of the flow (section
3), after which the run was led by hand.

2 Stages
========

From ``build/signoff/logs/stages.csv`` and the hand steps' own log, all
times UTC on 2026-12-23:

===========================  ========  ========  ==========  =========================
Stage                        Start     End       Wall        Exit
===========================  ========  ========  ==========  =========================
xcheck                       11:56:55  11:57:15  20 s        0
latency                      11:56:55  11:57:19  24 s        0
slice-final                  11:56:55  14:15:41  2 h 18 min  0
slice-final-views            14:15:41  14:15:42  1 s         2 (sum race)
eco-slice                    14:15:41  14:15:42  1 s         2 (sum race)
signoff-slice-eco            14:15:42  14:15:44  2 s         2 (sum race)
check-utilization            14:15:41  14:16:01  20 s        0
scan-sim-slice               14:15:41  14:22:30  6 min       0
signoff-slice                14:15:44  15:22:23  1 h 06 min  2 (rebuilt: no views yet)
top-layout                   11:56:55  16:16:59  4 h 20 min  0
top-bumps                    16:16:59  16:17:33  34 s        0
check-hold                   16:16:59  16:17:46  47 s        0
check-slvt                   16:16:59  16:17:46  47 s        0
check-channel                16:16:59  16:17:54  55 s        0
top-final                    16:17:33  16:18:41  1 min       0
scan-sim-top                 16:16:59  16:24:56  7 min       0
check-insertion-eco          16:16:59  16:34:19  17 min      2 (pending)
eco-slice-checks             14:15:42  16:54:15  2 h 38 min  0 (built the ECO slice)
check-flat-FF                16:34:19  16:55:17  20 min      0
slice-final-views (by hand)  14:25:46  14:30:50  5 min       0
eco-slice (by hand)          16:54:17  16:57:42  3 min       0
eco-top                      16:57:42  stopped               running at landing
signoff-slice-eco (by hand)  16:57:42  stopped               running at landing
check-flat-SS                16:55:17  stopped               running at landing
===========================  ========  ========  ==========  =========================

3 The sum race
==============

When the slice's flow ended (14:15:41), ``slice-final-views``, ``eco-slice``
and, a second later, ``signoff-slice-eco`` started together. Each runs a
sub-make that first checks the slice's input sums, and each sum was written
to ``SUM.new`` and renamed, so one sub-make removed another's file:

.. code-block:: text

   mv: cannot stat 'build/vbw_slice/sums/detail.sum.new': No such file or directory
   make[2]: *** [flow/slice.mk:49: build/vbw_slice/sums/detail.sum] Error 1
   rm: cannot remove 'build/vbw_slice/sums/grt.sum.new': No such file or directory
   make[2]: *** [flow/slice.mk:47: build/vbw_slice/sums/grt.sum] Error 1

All three ended with exit 2 within three seconds. The stages that wait for
them then started at once: the frozen slice's sign-off (whose ``rebuilt``
check found no views yet and failed) and ``eco-slice-checks``, whose
sub-make built the slice's ECO itself, at nice 10. Commit ``f26d876``
writes every sum through a file named after the writing process and stops
the target when a checksum fails (in a pipe too); a failed checksum was
shown to stop the target on a missing input.

Hand steps after the fault, each in ``build/signoff/logs/*-hand.log``:

- ``slice-final-views`` by hand (14:25 to 14:30, exit 0).
- The locks of the frozen top's sign-off and of the top's ECO held from
  14:33, so that neither could start beside the slice's ECO router before
  the ECO slice's views existed.
- The ECO slice's router paused (SIGSTOP) from 14:34 to 15:02, while the
  frozen slice's sign-off ran its memory-heavy checks beside it and the
  top's layout; the machine had 3.5 GB free at 15:17 with both routers and
  the sign-off run.
- The ECO slice's sub-make reniced to 0, since it now carried the critical
  path.
- ``eco-slice eco-slice-views`` and the ECO slice's sign-off by hand after
  ``eco-slice-checks``.

4 Results
=========

What ended, read from the stage logs. Every figure repeats make_signoff_03's
on the other machine, at the same thread counts:

.. code-block:: text

   xcheck: PASS; latency: maximum 15 cycles (limit 17), PASS
   slice_utilization starting utilization 0.5240 (target 0.52 +- 0.01)   pass
   scan-sim: PASS, 4 chains, 10493 flops (slice); 36 chains, 95383 flops (top)
   hold_buffers  vbw_slice 4.38%, vbw_top 8.40%                          pass
   slvt_share    vbw_slice 16.18%, vbw_top 7.61%                         pass
   channel_width widest channel between slices 10.368 um                 pass
   flat_timing   func FF hold WNS 3.3 ps; shift FF hold WNS 3.3 ps       pass
   check-insertion-eco: latest arrival 645.9 ps (limit 595), setup -17.8 ps
     (TNS -725.4 ps), hold +15.9 ps, skew 78.6 ps                         FAIL (pending)
   ECO slice: routed SS setup +6.5 ps, FF hold +1.8 ps;
     check_banned: vbw_slice 511388 instances, 0 banned (list of 162 masters)

The frozen slice's sign-off, started by the fault before its views existed:

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.built: there is no file build/vbw_slice/final/*.lef
   SIGNOFF FAIL vbw_slice (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults

Its other 28 checks passed. The slice's router took the same passes as in
slice_route_03 (19,936 violations after the first, 0 after the eighth).

The slice's ECO route printed, as planned for a level whose rules have the
default width:

.. code-block:: text

   ECO route: 0 nets under a wider non-default rule laid again
   ECO route: 0 non-default rule spacings raised to the LEF's

and the top's ECO route (round 1):

.. code-block:: text

   ECO route: 13 nets under a wider non-default rule laid again
   ECO route: rule clock_trunk on M6 spacing 64 raised to 72 (width 96, database units)
   ECO route: rule clock_trunk on M7 spacing 64 raised to 72 (width 96, database units)
   ECO route: 2 non-default rule spacings raised to the LEF's

Its router passes ended with 3,420, 55, 39 and 0 violations, and the
route's report at 17:33 read ``router violations 0`` and ``antenna nets 0``
(``7_2_eco_route.odb``). A read of that database by a scratch script (not
committed) found no wire of another net on M6 or M7 within 0.072 um of the
13 trunk nets' real outlines. Sign-off's ``routing`` check has not run on
it; round 2 and the final stage had not ended at the landing.

Not run before the landing: the frozen top's sign-off, the ECO slice's
sign-off to its end, the ECO top's later stages and sign-off, the own checks
on the ECO databases, the flat SS timing of the frozen design, the views and
the hand-off.

5 What the run shows
====================

- The flow repeats its figures on another machine of the same size: every
  stage that ended gave make_signoff_03's figures.
- The whole run does not fit in six hours on this machine. The slice's flow
  took 2 h 18 min (1 h 02 min in make_signoff_03) and the top's layout
  4 h 20 min (1 h 50 min), each with the same router passes; the two
  routers ran side by side as planned, at 8 and 14 threads on 15 cores.
  Issue 12's six-hour bound was met once, on the first machine
  (make_signoff_03, 5 h 48 min, with hand steps); it is not met here.
- The stage order of ``flow/signoff.mk`` ran into a race of its own
  (section 3), now fixed; the order itself has still not run untouched from
  a clean checkout.
- The ECO top's routing fix (runs/trunk_probe_01.rst) runs: round 1 laid
  the 13 trunk nets again and routed with 0 violations; sign-off's
  ``routing`` check has not judged it yet.
