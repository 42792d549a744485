..
   ---------------------------------------------------------------------------
   make_signoff_02.rst : second whole make signoff from a clean checkout
   ---------------------------------------------------------------------------

==========================================================
make_signoff_02: Whole Rebuild and Sign-off, Clean Checkout
==========================================================

1 Run
=====

``make signoff`` ran in a fresh clone of commit ``367d049`` with an empty
``build/`` folder and HOME, on the build machine (15 cores, 48 GB), from
16:22 to 18:50 on 2026-12-22 (``/usr/bin/time``: 2 h 27 min 34 s wall, peak
resident memory of one process 27.6 GB). The machine had been replaced again,
so every database was made afresh. Trials of the slice's clock tree
(runs/slice_cts_04.rst), of the slew stage and of the bump array ran beside it
and slowed its stages. The stage times of ``build/signoff/logs/stages.csv``:

=================== ========== ========== ========== ======
Stage               Start      End        Wall       Exit
=================== ========== ========== ========== ======
xcheck, latency     16:22:05   16:22:14   9 s        0
slice-final         16:22:05   17:20:27   58 min     0
slice-final-views   17:20:27   17:21:15   48 s       0
scan-sim-slice      17:20:27   17:25:11   5 min      0
signoff-slice       17:21:15   17:51:25   30 min     0
top-layout          16:22:05   18:05:30   1 h 43 min 0
top-bumps           18:05:30   18:05:40   10 s       0
top-final (GDS)     18:05:40   18:06:47   67 s       0
signoff-top         18:06:47   18:07:02   15 s       2
scan-sim-top        18:05:30   18:10:42   5 min      0
check-flat-FF       18:05:30   18:23:02   18 min     0
check-insertion-eco 18:23:02   18:31:44   9 min      2
check-flat-SS       18:31:44   18:46:24   15 min     2
top-views           18:46:24   18:49:38   3 min      0
=================== ========== ========== ========== ======

The top's sign-off was stopped 15 s after it started, on purpose. By then
the trials had shown that the top needed the slew stage and the new bump
array (runs/top_route_09.rst), and the machine's memory could not hold this
sign-off beside the slice ECO's router (28.7 GB) and the updated top. The
top was signed off on the updated flow instead, from this run's
``5_5_eco`` database. Two trial stages were killed for memory in this
window (a first start of the slew stage and of the slice ECO's sign-off);
both were run again.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS vbw_slice: 29 passed; not applicable: lock, frozen, antenna,
   levels, faults

The slice's ``rebuilt`` check passed again: the committed views in
``views/vbw_slice`` equal this run's. The slice, the top's layout and every
own check repeat make_signoff_01's figures exactly:

.. code-block:: text

   clock_insertion  func   SS  latest arrival ps                 626.6   limit 595        FAIL
   clock_skew       func   SS  spread of late arrivals ps         74.4   limit 100        pass
   flat_timing      func   SS  setup WNS ps                        2.0   limit >= 0       pass
   flat_timing      func   SS  hold WNS ps                        15.7   limit >= 0       pass
   flat_timing      shift  SS  setup WNS ps                     1406.4   limit >= 0       pass
   flat_timing      shift  SS  hold WNS ps                        12.9   limit >= 0       pass
   flat_timing      func   FF  hold WNS ps                         3.3   limit >= 0       pass
   flat_timing      shift  FF  hold WNS ps                         3.3   limit >= 0       pass
   check-insertion-eco: latest arrival 645.8 ps, setup -17.8 ps (TNS -725.0 ps)
   slvt_share  vbw_slice 16.18%, vbw_top 7.61%                        pass
   hold_buffers  vbw_slice 4.38%, vbw_top 8.41%                       pass
   channel_width 10.368 um; slice_utilization 0.5240                  pass
   scan-sim: PASS, 36 chains, 95383 flops, every flop on one chain

3 Result
========

Two clean builds on two machines gave the same databases at the pinned
thread counts, and the whole run fits well inside six hours without the ECO
levels (2 h 27 min, of which the top's layout was 1 h 43 min while trials
shared the cores). The flat timing checks ran on the top without the slew
stage, whose five repeaters sit on the ``ahb_hrdata`` output nets and touch
no clock net.
