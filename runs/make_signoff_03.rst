..
   ---------------------------------------------------------------------------
   make_signoff_03.rst : third whole make signoff, with both ECO levels
   ---------------------------------------------------------------------------

==============================================================
make_signoff_03: Whole Rebuild and Sign-off of All Four Levels
==============================================================

1 Run
=====

``make signoff`` ran in a fresh clone of commit ``8730873`` with an empty
``build/`` folder and HOME, on the build machine (15 cores, 48 GB), from
04:16:58 on 2026-12-23. It rebuilt the frozen slice and top, the kit-update
ECO of both, and signed off all four configurations. It is the first whole
run with the ECO levels, the top's slew stage and the final
threshold-voltage stage.

The run did not go through untouched:

- Commit ``8730873`` gave the four sign-off runs both ``--release`` and
  ``--record``. The sign-off command refuses the pair ("CI and releases
  compare figures with the record; write it in a run of your own"), so the
  slice's sign-off stage ended at once with SIGNOFF ERROR (05:19:52). At
  05:32 the clone was moved to commit ``0c99c2b``, which changes only
  ``flow/signoff.mk``, ``flow/eco.mk`` and ``signoff/pending``: the slice,
  the top and the ECO slice run with ``--release``, and the ECO top, which
  had no row in ``runs/signoff.csv``, with ``--record``. No stage's inputs
  changed, and every later sign-off stage read the new flags.
- Because the slice's sign-off had ended at once, the slice's ECO started
  at 05:19, 40 minutes earlier than planned, beside the top's layout. The
  frozen top's sign-off waits for the slice's report, and the memory plan
  keeps two sign-off runs and a router apart, so the locks of three stages
  were held by hand (``flock`` on ``build/signoff/locks/``): the frozen
  top's and the ECO slice's sign-off until the slice's ECO had ended, and
  the timing lock (flat timing runs) until the slice's sign-off had ended.
- The slice's sign-off was started by hand (``make signoff-slice
  SIGNOFF_JOBS=7`` in the clone) when the slice's ECO ended. That first
  start, beside the ECO slice's sign-off and the top's ECO, was killed for
  memory at 41 GB after 5 minutes. The second start, at 06:53, passed. Its
  rows are in ``stages.csv`` with "(by hand)" in the goal.
- The frozen top's sign-off started at 07:12, beside the slice's second
  sign-off start. Its ``levels`` check, which reads the slice's report, is
  judged last.

``flow/signoff.mk`` now holds this order (commit after this run), so that
the next whole run needs no hand.

2 Stages
========

From ``build/signoff/logs/stages.csv``:

=================== ========== ========== ============ ======
Stage               Start      End        Wall         Exit
=================== ========== ========== ============ ======
xcheck, latency     04:16:58   04:17:09   11 s         0
slice-final         04:16:58   05:18:55   1 h 02 min   0
slice-final-views   05:18:55   05:19:51   56 s         0
scan-sim-slice      05:18:55   05:21:00   2 min        0
signoff-slice       05:19:51   05:19:52   1 s          2 (SIGNOFF ERROR, flags)
eco-slice           05:19:52   06:24:02   1 h 04 min   0
top-layout          04:16:58   06:07:18   1 h 50 min   0
top-bumps           06:07:18   06:07:36   18 s         0
top-final (GDS)     06:07:36   06:08:09   33 s         0
check-hold, -slvt,  06:07:18   06:07:52   34 s or less 0
-channel
scan-sim-top        06:07:18   06:12:26   5 min        0
eco-slice-checks    06:24:02   06:24:09   7 s          0
signoff-slice (1)   06:24:07   06:28:57   5 min        killed for memory
signoff-slice-eco   06:24:07   07:12:30   48 min       0
eco-top             06:24:02   07:13:51   50 min       0
eco-top-checks      07:13:51   07:17:24   4 min        0
signoff-slice (2)   06:53:34   07:33:30   40 min       0
signoff-top         07:12:33   08:28:33   1 h 16 min   0
check-flat-SS       07:33:35   07:49:30   16 min       2 (insertion, pending)
check-insertion-eco 07:49:30   07:59:42   10 min       2 (pending)
check-flat-FF       07:59:42   08:13:28   14 min       0
top-views           08:13:28   08:14:15   47 s         0
handoff             08:14:15   08:15:10   55 s         0
eco-own-checks      08:14:15   08:48:11   34 min       2 (insertion, pending)
signoff-top-eco     08:28:33   about 10:05 about 1 h 36 1 (routing)
=================== ========== ========== ============ ======

Peak memory of the machine (``free``, every 30 s): 37 GB while the slice's
ECO router (27.5 GB) ran beside the top's layout (and, until 05:22, a trial
of the top's ECO stages, eco_top_04); 41 GB at the memory kill, when two
sign-off runs compiled their benches beside the top's ECO, and 43 GB a
minute later; 40 GB while the slice's second start ran beside the ECO
slice's sign-off and the top's ECO; 31 GB while the frozen slice's and top's
sign-off ran together; 32 GB beside the flat timing runs; 28 GB while
the ECO top's sign-off ran beside the own checks on the ECO databases.

3 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS vbw_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS vbw_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS vbw_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF FAIL vbw_top_eco: 28 passed; failed: routing; N/A lock, antenna, rebuilt, faults, record

The slice, the top and the ECO slice ran as release runs (``--release``):
their figures lie within 2% of ``runs/signoff.csv`` (the ``record``
check), and nothing was open. The ECO top's run failed ``routing``:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 4635 s
           fail rules/Metal_Spacing/M6: 4 in build/signoff/vbw_top_eco/routing/violations.txt: clk_core_centre
           and net17895 at 420.372 217.344 um, clk_core_centre and net17895 at 420.375 217.344 um,
           clk_core_centre and net17895 at 431.387 217.344 um and 1 more

The trunk ``clk_core_centre`` is three times the minimum width on M6, and
the LEF's spacing for a wide wire is larger than the minimum; the ECO's
incremental route laid ``net17895`` beside it and its own check reported 0
violations. ``net17895`` is a data net beside ``g_node[2].u_node.u_evict_merge``
that round 1's repair buffered, so its wires were removed and routed again.
The router reads the trunk's wires, which it finds in the database, at the
layer's default width of 0.032 um (runs/trunk_probe_01.rst), so
``net17895`` at 0.064 um from the trunk's real edge looked clear to it,
where the LEF's spacing table asks 0.072 um beside a wire of 0.096 um. The
ECO route now lays the wide-rule nets again itself (``eco/eco_route.tcl``,
commit ``b6f2251``), which the next whole run judges. ``drc`` passed with 0 markers, and ``levels`` and ``goals``
passed. The run ended at about 10:05, 1 h 36 min after it started, and
``record`` wrote the configuration's 19 figures into the clone's
``runs/signoff.csv``; those rows were not committed, and the build machine
that held the clone was replaced before the next session, so the record run
is repeated.

The frozen levels repeat their earlier figures: the slice those of
make_signoff_02 (``record`` 20 of 20 within 2%, ``rebuilt`` 4 of 4: the
committed views equal this run's), the top those of top_route_09 (``record``
21 of 21), and the ECO slice those of eco_slice_02 (its round 2 counted 741
twins, 5 replaced, 177 swapped to another threshold voltage, 41 inserted;
the final stage swapped one buffer and left 0 slew pins). The setup, hold and
power figures below are estimates on the typical-only SRAM model.

============================== ========== ========== ========== ==========
Sign-off figure                vbw_slice  vbw_top    slice ECO  top ECO
============================== ========== ========== ========== ==========
Setup WNS, SS (ps)             +2.5       +2.2       +6.5       +10.8
Hold WNS, FF (ps)              +1.7       +6.7       +1.8       +7.6
IR drop (%)                    0.647      1.640      0.656      1.627
Clock latency (ps)             196.7      547.7      207.6      561.5
Clock skew (ps)                52.9       87.0       68.2       87.3
Worst slew, SS (ps, max 320)   passed     316.9      passed     passed
Power, workload at SS (mW)     54.7       447.5      54.3       444.4
Cells added / resized / moved  (frozen)   (frozen)   41/928/5   393/185/0 (1)
============================== ========== ========== ========== ==========

The top ECO's figures are those that its sign-off run (``--record``) wrote
at its end. (1) The ECO script counted 393 inserted, 159 resized and 26
taken to another threshold voltage; the sign-off count of 185 resized is
159 and 26 together. ``frozen`` 6 of 6 passed.

The top's clock latency and skew count only its own registers, as the
sign-off command's ``levels`` help says.

The top's ECO in this run (``eco-top``, 50 min at 14 threads) placed its
``clk_fabric`` repeater in round 1 (``eco1_repeater_4``, 199.3 um) beside
three channel repeaters of 140 to 158 um, and read:

.. code-block:: text

   round1       SS  setup_wns_ps     -0.5  setup_tns_ps       -0.5  hold_wns_ps     18.7
   round1           slew_violations      0  worst_slew_slack_ps      3.2  cap_violations      0
   repaired     SS  setup_wns_ps      5.2  setup_tns_ps        0.0  hold_wns_ps     19.3
   routed     SS  setup_wns_ps      4.6  setup_tns_ps        0.0  hold_wns_ps     19.3
   routed     FF  setup_wns_ps    130.8  setup_tns_ps        0.0  hold_wns_ps      7.8
   routed         slew_violations      0  worst_slew_slack_ps      3.2  cap_violations      0
   swapped    SS  setup_wns_ps      5.5  setup_tns_ps        0.0  hold_wns_ps     19.3

Counted against the frozen top: 0 banned, 159 resized, 393 inserted, 26
taken to another threshold voltage (22 in the rounds, 4 in the final
stage), 0 moved; 835 nets routed again in round 1 and 126 in round 2, with
0 router violations.

.. image:: make_signoff_03.png

The ECO top of this run: the eight ECO slices and the top's own cells
(red) in the spine; ``flow/vbw_top/image.tcl`` and ``image.py`` on
``7_eco_final.odb``.

4 Own checks
============

On the frozen databases (the top now with its slew stage, whose repeaters
touch no clock net):

.. code-block:: text

   clock_insertion  func   SS  latest arrival ps                 626.6   limit 595        FAIL
   clock_skew       func   SS  spread of late arrivals ps         74.5   limit 100        pass
   flat_timing      func   SS  setup WNS ps                        1.1   limit >= 0       pass
   flat_timing      func   SS  hold WNS ps                        15.7   limit >= 0       pass
   flat_timing      shift  SS  setup WNS ps                     1407.5   limit >= 0       pass
   flat_timing      shift  SS  hold WNS ps                        14.0   limit >= 0       pass
   flat_timing      func   FF  hold WNS ps                         3.3   limit >= 0       pass
   flat_timing      shift  FF  hold WNS ps                         3.3   limit >= 0       pass
   check-insertion-eco: latest arrival 645.9 ps, setup -17.8 ps (TNS -725.4 ps)
   slvt_share  vbw_slice 16.18%, vbw_top 7.61%                        pass
   hold_buffers  vbw_slice 4.38%, vbw_top 8.40%                       pass
   channel_width 10.368 um; slice_utilization 0.5240                  pass
   scan-sim: PASS, 4 chains, 10493 flops (slice); 36 chains, 95383 flops (top)
   xcheck: PASS; latency: maximum 15 cycles (limit 17), PASS

On the ECO databases (``make eco-own-checks``, 5 passed, 1 failed):

.. code-block:: text

   flat_timing      func   SS  setup WNS ps                        1.7   limit >= 0       pass
   flat_timing      func   SS  hold WNS ps                        10.0   limit >= 0       pass
   clock_insertion  func   SS  latest arrival ps                 657.7   limit 595        FAIL
   clock_skew       func   SS  spread of late arrivals ps         92.0   limit 100        pass
   flat_timing      shift  SS  setup WNS ps                     1341.3   limit >= 0       pass
   flat_timing      func   FF  hold WNS ps                         1.8   limit >= 0       pass
   slvt_share  vbw_slice 15.46%, vbw_top 7.61%                        pass
   hold_buffers  vbw_slice 4.38%, vbw_top 8.62%                       pass
   scan-sim: PASS on the slice and the top, every flop on one chain
   check_banned: no banned instance at any level; one planted banned flop
   caught in a copy of each level

5 Result
========

The frozen slice, the frozen top and the ECO slice are signed off in
release runs of one whole ``make signoff`` from a clean checkout, and the
rebuilt slice, top and ECO slice repeat their earlier runs' figures. The
ECO top met setup, hold, slew, IR and ``frozen`` but is not signed off: 4
M6 spacing markers between the clock trunk and one ECO-routed net fail
``routing``; its other 28 checks, ``drc`` among them, passed. The whole run
took 5 h 48 min (make's own count), inside the six hours, with the hand
steps of section 1: every stage but the ECO top's sign-off had ended by 4 h
31 min, and that run took about 1 h 36 min. The clock insertion stays open
(626.6 ps frozen, 657.7 ps after the ECO).
