..
   ---------------------------------------------------------------------------
   make_signoff_05.rst : fifth whole make signoff, memory kill of the ECO top
   ---------------------------------------------------------------------------

=====================================================================
make_signoff_05: Whole Rebuild, ECO Top Killed for Memory and Redone
=====================================================================

1 Run
=====

The build machine was replaced again between sessions, and no built
database was left. ``make signoff`` ran in a fresh clone of commit
``95f984b`` (release 1.0) with an empty ``build/`` folder and HOME, on the
new machine (15 cores, 48 GB, AMD EPYC), from 02:43:43 on 2026-12-24. No
commit was taken into the clone while it ran. The machine is about as fast
as the one of make_signoff_03: the slice's flow took 58 min (1 h 02 min
there, 2 h 18 min in make_signoff_04) and the top's layout 1 h 43 min
(1 h 50 min, 4 h 20 min).

The stage order of ``flow/signoff.mk`` ran untouched until 05:02, when the
kernel killed the ECO top's router for memory (section 3). From then on the
run was led by hand (section 4).

2 Stages
========

From ``build/signoff/logs/stages.csv``, all times UTC on 2026-12-24:

=====================  ========  ========  ==========  ==============================
Stage                  Start     End       Wall        Exit
=====================  ========  ========  ==========  ==============================
xcheck, latency        02:43:43  02:43:54  11 s        0
slice-final            02:43:43  03:41:52  58 min      0
slice-final-views      03:41:52  03:42:48  56 s        0
check-utilization      03:41:52  03:42:02  10 s        0
scan-sim-slice         03:41:52  03:43:51  2 min       0
top-layout             02:43:43  04:26:53  1 h 43 min  0
top-bumps, top-final   04:26:53  04:27:53  1 min       0
check-hold, -slvt,     04:26:53  04:27:24  31 s or     0
-channel                                   less
scan-sim-top           04:26:53  04:32:34  6 min       0
eco-slice              03:41:52  04:44:37  1 h 03 min  0
eco-slice-checks       04:44:37  04:44:42  5 s         0
eco-top                04:44:37  05:02:44  18 min      2 (router killed for memory)
eco-top-checks         05:02:44  05:03:50  1 min       2 (stopped by hand)
check-flat-SS          04:44:37  05:13:55  29 min      2 (insertion, pending)
signoff-slice-eco      04:44:37  05:24:29  40 min      0 (SIGNOFF PASS, release)
check-flat-FF          05:13:55  05:46:59  33 min      0
check-insertion-eco    05:49:13  05:49:13  0 s         143 (stopped by hand)
top-views              05:49:13  05:50:24  1 min       0
handoff                05:50:24  05:50:54  30 s        143 (stopped by hand)
signoff-slice          05:50:24  06:28:07  38 min      0 (SIGNOFF PASS, release)
signoff-top            05:24:29  06:47:04  1 h 23 min  2 (no slice report)
eco-own-checks         06:39:51  07:00     20 min      none (killed for memory)
signoff-top-eco        06:47:04  08:03:02  1 h 16 min  0 (SIGNOFF PASS, release)
=====================  ========  ========  ==========  ==============================

Make's own count for the whole was 5 h 19 min, when the ECO top's sign-off
ended. Its summary listed the slice, the ECO slice and the ECO top as
signed off, ``check-flat-SS`` and ``check-insertion-eco`` as pending, and
``signoff-top``, ``eco-top``, ``eco-top-checks``, ``eco-own-checks`` and
``handoff`` as failed ("signoff: not signed off").

The stages run by hand in the same clone, each a ``make`` goal of the
flow with its pinned thread count, logged in ``build/signoff/logs/*-hand.log``:

==================================  ========  ========  ==========  ==============================
Stage by hand                       Start     End       Wall        Exit
==================================  ========  ========  ==========  ==============================
eco-top (round 1 from the kept      05:09:29  05:51:17  42 min      143 (stopped, see below)
repair, round 2, final)
eco-top (final stage and GDS)       05:51:33  05:56:42  5 min       0
eco-top-checks                      05:59:10  06:01:24  2 min       0
handoff                             06:02:42  06:07:28  5 min       0
check-insertion-eco                 06:28:07  06:39:51  12 min      2 (insertion, pending)
signoff-top (first)                 06:48:24  07:00:22  12 min      killed for memory
signoff-top (second)                07:12:02  08:25:55  1 h 14 min  0 (SIGNOFF PASS, release)
eco-own-checks                      08:04:15  08:36:35  32 min      2 (insertion, pending)
==================================  ========  ========  ==========  ==============================

3 Faults of the stage order
===========================

When the slice's ECO ended (04:44:37), three stages started together: the
top's ECO (``eco-top``, 14 threads), the ECO slice's sign-off, and the
first flat timing run of the frozen design (``check-flat-SS``), which had
waited for the timing lock that the slice's ECO held. Memory rose to
40.9 GB at 04:49 and again at 05:02, while the ECO slice's sign-off
compiled its gate-level benches (four ``cc1plus`` of 2 to 3 GB each) beside
the flat timing run (8.7 GB) and the ECO top's round-1 detailed route:

.. code-block:: text

   Out of memory: Killed process 16612 (openroad.bin) total-vm:13614752kB,
   anon-rss:11778512kB, file-rss:188kB, shmem-rss:0kB, UID:0 pgtables:23580kB oom_score_adj:0
   make[2]: *** [flow/eco.mk:187: build/vbw_top_eco/7_2_eco_route.odb] Killed

In make_signoff_03 the same three stages never met: the timing lock was
held by hand until the slice's sign-off had ended.

A second fault of the order showed at 06:47 (section 4): the frozen top's
sign-off reads the slice's report for ``power`` and ``ir`` about 33 minutes
into its run, and the order let the two runs start in either order.

.. code-block:: text

   ERROR power        0 of 1 items passed, 1958 s
           error run: macro.report: there is no file build/signoff/vbw_slice/report.json
   SIGNOFF FAIL vbw_top (not signed off): 25 passed; failed: power, ir, levels, record

``flow/signoff.mk`` now runs the sign-off stages in pairs (commits
``293c8e0``, ``f2acbcb``, ``e899a91`` and ``a6d9c48``; section 14 of
``doc/plan.rst``): the frozen slice's sign-off beside the top's ECO, then
the ECO slice's beside the frozen top's, each top after its own slice, the
ECO top's after the frozen top's, and the flat timing runs and the own
checks on the ECO databases one at a time once both slice runs have ended.
The ECO top's checks carry its 14 threads, in case they have to build it.
This order has not yet run whole.

4 Hand steps
============

In order, with the reason for each:

- 05:03:50. ``eco-top-checks`` had started when ``eco-top`` failed, and its
  sub-make began to build the ECO top itself at the default 8 threads
  (``make eco-top-banned`` needs the final database). Its route was stopped,
  so that the ECO top is built at its pinned 14 threads; the stage ended
  with exit 2. The stage's goal now carries ``THREADS=14`` (commit
  ``e899a91``).
- 05:09:29. ``make eco-top THREADS=14`` by hand, under a lock of its own.
  Its input sums matched, so it started again from the kept round-1 repair
  (``7_1_eco_repair.odb``). The flat timing runs were given
  ``oom_score_adj`` 1000 and the ECO top's run 500, so that a further memory
  kill would take the flat timing run, then the ECO, before a sign-off run.
- 05:29. The waiting ``check-insertion-eco`` stage was stopped (SIGSTOP)
  so that the slice's sign-off would take the timing lock after
  ``check-flat-FF``. The stopped shell's ``flock`` child took the lock
  anyway when ``check-flat-FF`` ended (05:46:59), so at 05:49:13 the stage
  was continued and its make stopped at once (exit 143); ``top-views`` and
  then the slice's sign-off (05:50:24) took the lock.
- 05:50:24. ``handoff`` started, since its order waits only for the
  ``eco-top`` stage, which had ended with exit 2. Its sub-make started
  the ECO top's final stage at 8 threads beside the hand run's, and was
  stopped after 30 s (exit 143). Make then removed the hand run's
  ``7_eco_final.v`` and ``7_eco_final.spef`` as targets of the stopped
  recipe, so the hand run was stopped too (05:51:17) and started again
  (05:51:33); its sums matched and it ran only the final stage from
  ``7_5_eco_vt.odb`` and the GDS (5 min).
- After it, by hand: the ECO top's banned-cell checks, ``make handoff``,
  and ``make check-insertion-eco`` under the timing lock.
- 06:47:04. The frozen top's sign-off ended with SIGNOFF FAIL (section 5):
  its ``power``, ``ir`` and ``levels`` found no slice report, because the
  slice's run had started 26 minutes after it and emptied its folder.
  It was started again by hand at 06:48:24, beside the ECO top's sign-off
  (its stage started at 06:47:04) and ``eco-own-checks`` (from 06:39:51).
  At about 07:00 the machine ran out of memory; the kernel killed the own
  checks' processes (``oom_score_adj`` 1000) and then the frozen top's
  sign-off (19.2 GB). Three such runs together were a fault of the hand
  steps, not of the stage order.
- 07:12:01. The frozen top's sign-off again, beside the ECO top's alone
  (about 41 GB at most), and after the ECO top's run ``make
  eco-own-checks`` by hand.

In an untouched run none of these stages meets another's files: each
waits for the stage that builds what it reads. The rebuilds inside a
waiting stage come only after a stage has failed.

5 Verdicts
==========

The four sign-off runs of record in this run, each a release run
(``--release``), whose ``record`` check holds every figure within 2% of
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS vbw_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS vbw_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS vbw_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS vbw_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The frozen top's is its second start by hand (section 4). Their main
figures, from each run's ``report.json``, repeat make_signoff_04's. Setup,
hold and power are estimates on the typical-only SRAM model.

==================  ==========  ==========  ========  =========  ==========
Configuration       Setup (ps)  Hold (ps)   IR (%)    Clock SS   Power (mW)
                    at SS       at FF                 (ps)
==================  ==========  ==========  ========  =========  ==========
``vbw_slice``       +2.47       +1.72       0.647     196.7      54.7
``vbw_slice_eco``   +6.54       +1.77       0.656     207.6      54.3
``vbw_top``         +2.16       +6.71       1.640     547.7      447.5
``vbw_top_eco``     +10.15      +7.02       1.627     562.0      444.4
==================  ==========  ==========  ========  =========  ==========

The slice's ``rebuilt`` check passed 4 of 4: the committed slice views equal
this run's. The ECO top's hand-built database repeats make_signoff_04's
counts (378 inserted, 159 resized, 0 moved, an empty ``except`` list of
moved instances), and its route laid the 13 trunk nets again in round 1 and
12 in round 2, where ``clk_core_east`` again had no wires in the repair's
database, as in make_signoff_04.

The own checks, from the stage logs and the hand logs:

.. code-block:: text

   xcheck: PASS; latency: maximum 15 cycles (limit 17), PASS
   slice_utilization starting utilization 0.5240 (target 0.52 +- 0.01)   pass
   channel_width widest channel between slices 10.368 um                 pass
   hold_buffers  vbw_slice 4.38%, vbw_top 8.40%                          pass
   slvt_share    vbw_slice 16.18%, vbw_top 7.61%                         pass
   scan-sim: PASS, 4 chains, 10493 flops (slice); 36 chains (top)
   check-flat-SS   func setup +1.1 ps, hold +15.7 ps, skew 74.5 ps; latest arrival 626.6 ps   FAIL (pending)
   check-flat-FF   func and shift hold +3.3 ps                                               pass
   check-insertion-eco  latest arrival 645.9 ps, setup -17.8 ps (TNS -725.4 ps)              FAIL (pending)
   eco-own-checks  flat SS setup +0.9 ps, hold +10.0 ps, skew 90.6 ps; latest arrival 657.3 ps  FAIL (pending)
   eco-own-checks  FF hold +1.8 ps; SLVT 15.46% / 7.61%; hold buffers 4.38% / 8.60%; scan-sim PASS
                   on the slice (4 chains) and the top (36 chains, 95383 flops)                     pass
   eco-top-banned: 0 banned; eco-top-banned-fault: the planted banned flop caught in a copy of each level

.. image:: make_signoff_03.png

The ECO top of this run (``make build/vbw_top_eco/reports/7_eco_final.png``),
whose PNG is byte for byte the one of make_signoff_03 and make_signoff_04,
which is shown.

6 What the run shows
====================

- The flow repeats its figures on a third machine: every stage gave
  make_signoff_03's and _04's figures, and all four configurations passed
  sign-off in release runs.
- On this machine the stages took about as long as on the first one. The
  whole run ended at 08:36:35 with the hand steps (5 h 53 min), where the corrected
  order's critical path is about 5 h 45 min.
- The order that make_signoff_03 left in ``flow/signoff.mk`` had two faults
  that its hand steps had hidden: a flat timing run beside the ECO top's
  router and the ECO slice's sign-off runs out of memory, and the frozen
  top's sign-off could start before the slice's report existed. Both are
  corrected, and the corrected order has not yet run whole.
- The hand steps made two faults of their own: a stage that waits for a
  failed stage builds that stage's targets itself, so it met the hand
  run's files, and three sign-off runs together ran out of memory.
