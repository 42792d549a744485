..
   ---------------------------------------------------------------------------
   make_signoff_04.rst : fourth whole make signoff, on a replacement machine
   ---------------------------------------------------------------------------

==========================================================================
make_signoff_04: Whole Rebuild on a Replacement Machine, Ended by Hand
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
(5 h 43 min), in the ECO top's second round. Its build folder was kept, and
the stages that had not ended were run by hand in the same clone from
18:13, after it took commit ``b437061`` (documents only since
``f26d876``). Before the ECO top's sign-off, the clone's ``signoff/pending``
lost the ECO top's routing row of make_signoff_03, so that a routing miss
would fail the run and a pass would not leave a stale row (section 4). Its stages took about twice as long as in make_signoff_03,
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

After the stop, by hand in the same clone (``build/signoff/logs/*-hand.log``),
each stage a ``make`` goal of ``flow/signoff.mk`` with its pinned thread
count. ``eco-top`` started again from the kept round-2 repair
(``7_3_eco_repair.odb``, whose input sums matched) and ran round 2's route
and the final stage:

===========================  ========  ========  ==========  =========================
Stage                        Start     End       Wall        Exit
===========================  ========  ========  ==========  =========================
eco-top                      18:13:11  18:44:28  31 min      0
signoff-slice-eco            18:13:11  19:03:33  50 min      0 (SIGNOFF PASS, release)
eco-top-checks               19:03:52  19:06:23  3 min       0
signoff-slice                19:03:33  19:51:02  47 min      0 (SIGNOFF PASS, release)
signoff-top-eco (--record)   19:03:52  21:00:47  1 h 57 min  0 (SIGNOFF PASS)
eco-own-checks               19:51:09  20:44:32  53 min      2 (insertion, pending)
check-flat-SS                20:44:32  21:09:18  25 min      2 (insertion, pending)
handoff                      21:09:18  21:19:28  10 min      0
signoff-top-eco (--release)  21:00:49  23:50:59  2 h 50 min  0 (SIGNOFF PASS)
signoff-top (--release)      21:09:29  00:41:54  3 h 32 min  0 (SIGNOFF PASS)
===========================  ========  ========  ==========  =========================

The machine's memory peaked at 43.9 GB used (of 47) at 19:20, with the ECO
slice's and the ECO top's sign-off runs side by side; the top's main
sign-off process held 15 to 17 GB through its run.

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
13 trunk nets' real outlines.

Round 2 after the stop repaired again (48 cells inserted, 25 taken to
another threshold voltage in all) and laid the trunk's nets again:

.. code-block:: text

   ECO route: 12 nets under a wider non-default rule laid again
   ECO route: 0 non-default rule spacings raised to the LEF's

The thirteenth, ``clk_core_east``, had its wires in the round-1 route's
database and none in round 2's repair database (``7_3_eco_repair.odb``), so
there was nothing to remove; the repair's reports do not name the net, and
why the repair removed its wires was not traced. It was routed with the
rest, and all 13 have wires in the final database. The raised spacing was
already in the database. Its router passes ended with 177, 12,
7 and 0 violations, and 0 antenna nets. The same scratch read of the final
database (``7_eco_final.odb``) found 0 pairs within 0.072 um. The final
stage swapped no cell and read:

.. code-block:: text

   final        SS  setup_wns_ps  6.9  hold_wns_ps 19.1;  FF  hold_wns_ps 8.0
   final            slew_violations 0, worst_slew_slack_ps 3.2, cap_violations 0
   final            clock_latest_ps  registers 626.2  block_pins 421.3

Counted against the frozen top (``reports/7_3_eco.txt``): 0 banned before
and after, 159 resized, 378 inserted, 25 taken to another threshold
voltage, 0 removed, 0 moved; 835 nets routed again in round 1 and 96 in
round 2. make_signoff_03 had 393 inserted and 26 swapped; the trunk's new
wires change the round-1 parasitics that round 2 repairs.

Sign-off verdicts, from the stage logs:

.. code-block:: text

   SIGNOFF PASS vbw_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS vbw_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults        (--release)
   PASS  routing      6 of 6 items passed, 6988 s
   PASS  drc          3 of 3 items passed, 6785 s
   PASS  frozen       6 of 6 items passed, 565 s
   SIGNOFF PASS vbw_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record     (--record)
   SIGNOFF PASS vbw_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults            (--release)
   SIGNOFF PASS vbw_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults         (--release)

The ECO top's record run wrote its 19 rows to ``runs/signoff.csv`` (setup
slack 10.15 ps at SS, hold slack 7.02 ps at FF, 444.4 mW, all three
estimates, 1,006,510 um of wire), committed in ``cae8ca2`` with the pending
row removed.

Release-run figures (report.json of each run): frozen slice setup +2.47
ps, hold +1.72 ps, IR 0.647%, clock 196.7 ps, skew 52.9 ps, 54.7 mW; ECO
slice +6.54 ps, +1.77 ps, 0.656%, 207.6 ps, 68.2 ps, 54.3 mW; ECO top
+10.15 ps, +7.02 ps, 1.627%, 562.0 ps, 86.6 ps, 444.4 mW. Setup, hold and
power are estimates on the typical-only SRAM model. The frozen top's release
run passed ``record`` 21 of 21 (within 2% of make_signoff_03's rows). The two
top runs ran side by side (the frozen one at -j 6), which made each slower.

Own checks. On the frozen databases ``check-flat-SS`` repeats
make_signoff_03 (func setup +1.1 ps, hold +15.7 ps, latest arrival 626.6
ps, FAIL as pending, skew 74.5 ps; shift setup +1407.5 ps, hold +14.0 ps). Its
slacks are estimates on the typical-only SRAM model. On the ECO databases
(``make eco-own-checks``, 5 passed, 1 failed):

.. code-block:: text

   flat_timing      func   SS  setup WNS ps                        0.9   limit >= 0       pass
   flat_timing      func   SS  hold WNS ps                        10.0   limit >= 0       pass
   clock_insertion  func   SS  latest arrival ps                 657.3   limit 595        FAIL
   clock_skew       func   SS  spread of late arrivals ps         90.6   limit 100        pass
   flat_timing      shift  SS  setup WNS ps                     1340.9   limit >= 0       pass
   flat_timing      func   FF  hold WNS ps                         1.8   limit >= 0       pass
   slvt_share  vbw_slice 15.46%, vbw_top 7.61%                        pass
   hold_buffers  vbw_slice 4.38%, vbw_top 8.60%                       pass
   scan-sim: PASS on the slice (4 chains) and the top (36 chains, 95383 flops), every flop on one chain

``make eco-top-banned eco-top-banned-fault`` passed: no banned instance at
any level, and the planted banned flop was caught in a copy of each level.
``make handoff`` built the views of all four configurations.

.. image:: make_signoff_03.png

The ECO top of this run: the eight ECO slices and the top's own cells (red)
in the spine (``make build/vbw_top_eco/reports/7_eco_final.png``, that is
``flow/vbw_top/image.tcl`` and ``image.py`` on ``7_eco_final.odb``). The
PNG it wrote is byte for byte the one of make_signoff_03, which is shown;
the picture draws cell outlines at a scale where the ECO's few hundred
cells and the trunk's new wires do not show.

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
