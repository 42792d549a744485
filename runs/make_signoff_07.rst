..
   ---------------------------------------------------------------------------
   make_signoff_07.rst : new top layout and both ECO levels, by stage
   ---------------------------------------------------------------------------

=====================================================================
make_signoff_07: New Top Layout and Both ECO Levels of the Mended RTL
=====================================================================

1 Run
=====

The build folder of make_signoff_06 was kept, so the frozen slice
(slice_route_05, views committed at ``5b9e2e2``) was not built again. Three
changes went into the top's new layout, all on the same slice views:

- the release of ``rst_fabric_n`` is timed as a clocked ``clk_fabric``
  input (commits ``6903e3d`` and ``c35c24b``), which changes the top's SDC of
  both modes, so the top ran again from its floorplan;
- the top's clock gates are cloned per group of registers, each clone on the
  column region nearest its registers (``21222cf``,
  runs/clock_insertion_02.rst);
- the route stages gained what this run's faults needed (sections 3 and 4).

The stages were started by hand with make, each at the thread count that
``flow/signoff.mk`` pins (the top at 14, the slice ECO at 8), and the
sign-off runs with ``--record``. All times are UTC on 2026-12-25.

2 ECO Slice, First Build
========================

``make eco-slice eco-slice-views THREADS=8`` ran from 08:49 to 10:21 on the
frozen slice. Round 1's route stopped on DRT-1231 after 7 min, as in
make_signoff_06, and ran again afresh in a session of its own (42 min, 0
violations). Round 2's incremental route took 24 min with 0 violations.

.. code-block:: text

   7_6_timing   SS  wns_ps  6.4   hold_ps 8.6    FF  hold_ps 4.2   shift hold ps 0.2
   7_6_banned   total 0
   hold_buffers  vbw_slice  14748 cells, 1075.3 of 10883.2 um2, 9.88%   limit under 10%   pass

``make eco-slice-banned eco-banned-fault`` passed. Its sign-off
(``signoff run signoff/vbw_slice_eco.toml --record -j 4``) failed one check:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1016 s
         fail slew/func/SS: 9 pins over; worst _074909_/B 0.3266 ns (at most 0.32)
         fail slew/func/FF: 20 pins over; worst _074909_/B 0.3444 ns (at most 0.32)
   SIGNOFF FAIL vbw_slice_eco (not signed off): 28 passed; failed: electrical

Every pin over the limit is a load of ``net10685``, driven by a
``BUFx24_ASAP7_75t_SL`` with 87 loads. The ECO's repeater pass had listed
the net as "within 60 um of its driver, left to repair", and
``repair_design`` did not split it. The repeater pass now gives such a net a
repeater at the centre of its late loads (``eco/eco_repair.tcl``), and the
ECO slice was built again from round 1.

3 Frozen Top
============

``make top-final top-views top-bumps THREADS=14`` ran from the floorplan,
because the SDC had changed. The first start at 7 threads was stopped
after its floorplan and started again at the pinned 14.

========================  ========  ========  ===========================================
Stage                     Start     End       Result
========================  ========  ========  ===========================================
floorplan to placement    09:13     09:24     WNS +40.8 ps at SS after repair
clock tree                09:24     09:29     setup +5.0 ps, hold +8.4 / +5.7 ps (estimate)
global route              09:29     09:37     +26.9 ps, hold +12.4 / +6.0 ps, overflow 0
detailed route            09:37     09:54     0 violations
repair round 1            09:54     10:15     routed +14.7 ps, hold -21.7 / -20.4 ps before
repair round 2            10:15     10:36     -17.5 ps before, 406 nets changed
VT swaps (5_5_eco)        10:36     10:37     +10.0 ps, hold +13.1 / +6.8 ps before; 5 swaps
slew stage                10:37     10:45     2 repeaters; route stopped on DRT-1231
slew stage, afresh        10:51     11:11     0 violations
slew stage, again         11:21     11:43     same DRT-1231, then afresh, 0 violations
repair round 3 (5_7)      11:53     12:15     +4.8 ps, hold +9.7 / -3.9 ps before
finish, GDS, views        12:15     12:25     +7.2 ps, hold +23.0 / +6.0 ps, shift +6.0 ps
========================  ========  ========  ===========================================

Hold figures are SS / FF. The slew stage adds a repeater on each long wire
whose far pin is over its slew limit and routes the touched nets
incrementally among the kept wires. Its route stopped 1 min in:

.. code-block:: text

   [ERROR DRT-1231] Pin g_node\[1\].u_node.u_evict_merge.g_west.u_west_buffer.g_entry\[0\].data\[35\]$_DFF_P_/SE does not have access point

Both repeaters stand over 100 um from that flop (at 444.5, 107.7 and 426.3,
318.3 um), and the flop's own nets were not touched. Every wire of the top
had been laid afresh by repair round 2, and this was the first incremental
route on those wires. The stage now runs again in a new session with every
signal wire removed when its route stops on DRT-1231 (``4d1bf94``), as the
ECO route does. A site of padding on each side of the repeaters was tried in
the second run and left the same DRT-1231, so the repeaters are not its
cause. The padding stayed in the script.

The afresh route left one input hold miss at FF, from ``l2r_rsp_data[236]``
to ``fill_data[236]``, at -3.9 ps. The VT swap stage's own report, read in
its session after the swaps, had already given -4.5 ps at FF, so the miss may
predate the afresh route. That session lacks the swapped nets' parasitics
until they are read again, and its figure was not confirmed. A VT swap
cannot mend the path (a port, an RVT hold buffer and an LVT input buffer), so
a third repair round (``5_7_repair``, ``e2d7336``) now runs on the slew
stage's wires. It changed 123 nets and routed with 0 violations, and the
finished top reads setup +7.2 ps and hold +6.0 ps at FF.

The own checks on the new top:

.. code-block:: text

   slvt_share  vbw_top    1904 of 43639 standard cells SLVT, 4.36%   limit 32%   pass
   hold_buffers  vbw_top    5555 cells, 405.0 of 7398.5 um2, 5.47%   limit under 10%   pass
   channel_width  widest channel between slices 10.368 um   limit 12.0 um   pass
   scan-sim: PASS, 36 chains, 95546 flops, every flop on one chain

The clock gates' clones took the top's hold cells from 5,748 to 2,812 at
the tree stage, and its hold buffers from 7.96% to 5.47% of cell area.

4 Flat Timing
=============

``make check-flat-SS``, ``check-flat-FF`` and ``check-insertion-eco`` on
the routed top and the frozen slice:

.. code-block:: text

   flat_timing      func   SS  setup WNS ps                        5.2   limit >= 0       pass
   flat_timing      func   SS  hold WNS ps                        22.2   limit >= 0       pass
   reset_release    func   SS  release setup slack ps            470.5   limit >= 0       pass
   reset_release    func   SS  release hold slack ps             448.5   limit >= 0       pass
   clock_insertion  func   SS  latest arrival ps                 631.1   limit 595        FAIL
   clock_balance    func   SS  top latest past slices ps         -22.4   limit <= 0       pass
   clock_skew       func   SS  spread of late arrivals ps         75.1   limit 100        pass
   flat_timing      shift  SS  setup WNS ps                     1012.3   limit >= 0       pass
   flat_timing      shift  SS  hold WNS ps                        12.5   limit >= 0       pass
   reset_release    shift  SS  release setup slack ps           5440.5   limit >= 0       pass
   flat_timing      func   FF  hold WNS ps                         6.0   limit >= 0       pass
   reset_release    func   FF  release hold slack ps             300.9   limit >= 0       pass
   flat_timing      shift  FF  hold WNS ps                         6.0   limit >= 0       pass
   (check-insertion-eco)
   flat_timing      func   SS  setup WNS ps                      -35.8   limit >= 0       FAIL
   clock_insertion  func   SS  latest arrival ps                 649.5   limit 595        FAIL

The two new items were run first on make_signoff_06's databases, with the
SDC before the mend of ``rst_fabric_n`` and with it:

.. code-block:: text

   (SDC of 046b148)
   reset_release    func   SS  release setup slack ps       path delay, input 0.0   limit clk_fabric, input 470.0 FAIL
   reset_release    func   SS  release hold slack ps              none   limit >= 0       FAIL
   clock_balance    func   SS  top latest past slices ps           3.7   limit <= 0       FAIL
   (SDC of 6903e3d)
   reset_release    func   SS  release setup slack ps            427.5   limit >= 0       pass
   reset_release    func   SS  release hold slack ps             485.5   limit >= 0       pass

The insertion is discussed in runs/clock_insertion_02.rst. Under the scaled
extraction, setup reads -35.8 ps before the ECO's repair, against -14.5 ps
on make_signoff_06's top. The ECO top of this layout has not been built, so
whether its repair meets setup is not known.

5 Frozen Top Sign-off
=====================

``signoff run signoff/vbw_top.toml --record -j 8`` ran from 12:42 to 14:12
on the new top and the frozen slice's report of make_signoff_06, with the
ECO slice's build paused beside it:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 2852 s
   PASS  constrained  19 of 19 items passed, 4843 s
         note: timed by set_max_delay alone, with no port budget: rst_core_n
   PASS  sdc          21 of 21 items passed, 4844 s
   PASS  routing      6 of 6 items passed, 5297 s
   figures: ... cell_area_um2=7398.5 power_mw=451.81 setup_slack_ns=0.002421 hold_slack_ns=0.006044 exceptions=28
   SIGNOFF PASS vbw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``rst_fabric_n`` is no longer among the ports that only a
``set_max_delay`` times. In its timing tables (``timing/*/sta.tsv``) the
rise into ``ahb_hreadyout`` stands as an output check against the port
budgets, at +470.5 ps (``func``) and +5440.5 ps (``shift``) at SS. Its hold
is timed too, but the tables list only the worst hold paths, and the
release's (+448.5 ps at SS and +300.9 ps at FF in flat timing) is not among
them. Setup reads +2.42 ps against the flow's +7.2 ps.

6 ECO Slice, Second Build
=========================

The repeater pass of round 2 gave ``net10685`` its repeater:

.. code-block:: text

   eco2_repeater_1  net10685   0.0 um  20 loads  at 144.8 100.1, near loads at their centre

Round 2's route then ran out of memory twice beside the top's sign-off
(the kernel killed the router, whose ``oom_score_adj`` was raised so that
the sign-off would be spared), and was started again once the sign-off had
ended. It routed with 0 violations (14:13 to 14:36), and the finished ECO
slice reads:

.. code-block:: text

   7_6_timing   SS  wns_ps  6.4   hold_ps 8.6    FF  hold_ps 4.2   shift hold ps 0.9
   7_6_electrical  (no violator listed)
   7_6_banned   total 0
   hold_buffers  vbw_slice  14748 cells, 1075.3 of 10883.4 um2, 9.88%   limit under 10%   pass

The views of the second build were written again by ``make eco-slice-views
THREADS=8``, one corner a session.

7 ECO Slice Sign-off
====================

``signoff run signoff/vbw_slice_eco.toml --record -j 4`` ran from 14:57 to
15:44 on the second build and gave SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 249 s
         note: placement: frozen.except allows 2 changes
   PASS  electrical   13 of 13 items passed, 366 s
   PASS  slack        36 of 36 items passed, 372 s
   PASS  clocks       10 of 10 items passed, 1287 s
   PASS  ir           2 of 2 items passed, 2301 s
   PASS  drc          3 of 3 items passed, 2692 s
   figures: ... cell_area_um2=10883 power_mw=54.496 setup_slack_ns=0.006364 hold_slack_ns=0.006013
   SIGNOFF PASS vbw_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its clock arrives 213.1 ps after the pin at SS on the mean (the frozen
slice's sign-off read 201.8 ps), with 70.3 ps of skew, and the drop is
0.667% (VDD). ``make eco-slice-banned eco-banned-fault`` passed: no banned
instance, and the planted one was caught.

8 ECO Top
=========

``make eco-top THREADS=14`` ran from 14:57 to 15:31 on the new top and the
ECO slice's second-build views. The content stamp of the top's slew stage
was brought up to the corrected comment by hand, with the stage's database
kept, so the frozen top was not built again (the script's code is the one
that built it).

================================  ========  ========  ===========================================
Stage                             Start     End       Result
================================  ========  ========  ===========================================
extraction, scaled rules          14:57     14:58     setup -35.8 ps (TNS -44.1 ps), 7 slew pins
round 1 repair                    14:58     15:02     +6.3 ps, hold +23.4 / +8.0 ps, 4 repeaters
round 1 route                     15:02     15:12     0 violations
round 2 (Vt swaps, repair)        15:12     15:15     +9.3 ps, hold +23.0 / +8.0 ps, 1 repeater
round 2 route                     15:15     15:24     0 violations
final Vt stage                    15:25     15:27     1 swap for slew
finish, GDS                       15:27     15:31     +6.5 ps, hold +23.0 / +8.0 ps, shift +8.0 ps
================================  ========  ========  ===========================================

The ECO resized 138 of the top's own cells, took 43 to another threshold
voltage and inserted 196, five of them repeaters on channel wires of 149 to
164 um. The top had no banned cell, and none moved.

.. code-block:: text

   check_banned: vbw_top 2426508 instances, 0 banned (list of 162 masters)
   check_banned: vbw_slice netlist build/vbw_slice_eco/7_eco_final.v, 88719 instances, 0 banned, 8 placements
   eco-top-banned-fault: vbw_slice caught, ... 1 banned, 8 placements
   eco-top-banned-fault: vbw_top caught, ... 1 banned (list of 162 masters)

The ECO slice took 752 LVT twins, replaced 2 banned cells by another cell,
took 25 cells to another threshold voltage, resized 2 and inserted 50.

9 Own Checks on the ECO Levels
==============================

``make eco-own-checks THREADS=14`` ran from 15:40:

.. code-block:: text

   flat_timing      func   SS  setup WNS ps                       -2.8   limit >= 0       FAIL
   flat_timing      func   SS  setup TNS ps                       -5.0   limit 0          FAIL
   flat_timing      func   SS  hold WNS ps                        23.0   limit >= 0       pass
   reset_release    func   SS  release setup slack ps            461.0   limit >= 0       pass
   reset_release    func   SS  release hold slack ps             457.4   limit >= 0       pass
   clock_insertion  func   SS  latest arrival ps                 657.8   limit 595        FAIL
   clock_balance    func   SS  top latest past slices ps         -35.1   limit <= 0       pass
   clock_skew       func   SS  spread of late arrivals ps         86.9   limit 100        pass
   flat_timing      shift  SS  setup WNS ps                      940.6   limit >= 0       pass
   flat_timing      shift  SS  hold WNS ps                        16.2   limit >= 0       pass
   flat_timing      func   FF  hold WNS ps                         6.0   limit >= 0       pass
   reset_release    func   FF  release hold slack ps             329.2   limit >= 0       pass

Every other ECO check passed: SLVT 14.99% (slice) and 4.49% (top), hold
buffers 9.88% and 5.51%, and the scan shift through the slice's 4 chains
(10,499 flops) and the top's 36 chains (95,546 flops).

The setup miss lies on three raster inputs into ``u_rast_in``, whose budget
counts from the register nearest the mean clock arrival. The same path
reads +6.5 ps in the ECO top's own timing:

.. code-block:: text

   flat timing (eco-own-checks)                ECO top, final stage
   611.2  clock network delay (propagated)     601.9  clock network delay (propagated)
   470.0  input external delay                 470.0  input external delay
   517.4  capture clock network delay          517.4  capture clock network delay
    -2.8  slack (VIOLATED)                       6.5  slack (MET)

The top's own session holds the slices as timing views, so its mean is over
the top's registers alone, while flat timing takes it over the slices'
registers as well. On the frozen design the two references lie 2.0 ps apart
(589.2 against 587.2 ps). The ECO slice's tree is 11.3 ps slower under the
updated capacitance (213.1 ps against 201.8 ps on the mean, in the two
sign-off runs), and the top's registers keep the balance of the frozen
tree, so after the ECO the references lie 9.3 ps apart. The ECO's repair
was not given the flat reference. The miss stands in ``signoff/pending``
under ``eco-own-checks``, with the insertion.

10 ECO Top Sign-off
===================

``signoff run signoff/vbw_top_eco.toml --record -j 8`` ran from 15:45 to
17:01 on the ECO top and the ECO slice's report:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 384 s
   PASS  electrical   ... slew/func/SS 0 pins over; worst place19011/Y 0.3166 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 2740 s
   PASS  ir           2 of 2 items passed, 3118 s
   PASS  clocks       16 of 16 items passed, 3928 s
   PASS  drc          3 of 3 items passed, 3946 s
   PASS  routing      6 of 6 items passed, 4534 s
   figures: ... cell_area_um2=7424.9 power_mw=448.53 setup_slack_ns=0.003006 hold_slack_ns=0.008016 exceptions=28
   SIGNOFF PASS vbw_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` counts 196 cells added, 181 resized (resized or taken to another
threshold voltage), none removed or moved, and 511 nets rerouted. The clock
arrives 565.9 ps after the root on the mean, with 96.7 ps of skew, and the
drop is 1.634% (VSS) at the slices' pins.

11 Hand-off
===========

``make handoff THREADS=8`` first stopped in the hand-off SDC writer on the
new top:

.. code-block:: text

   Error: handoff_sdc.tcl, 182 handoff_sdc: unexpected option -rise_from in set_max_delay -ignore_clock_latency\
       -rise_from [get_ports {rst_fabric_n}]\

The bounds of ``rst_fabric_n`` now name one edge of the pin
(``-rise_from``, ``-fall_from``), which the writer did not read. It now
takes either edge as the bound's startpoint and writes the lowered bound
into each output from that edge alone. The rerun wrote 2 lowered bounds in
each of the top's files, and the check passed every file:

.. code-block:: text

   handoff_sdc_check pass vbw_top_func_ss.sdc: 2292 slacks compared, 0 differ, largest gap 0.0010 ps (within 0.01)
   handoff_sdc_check pass vbw_top_shift_ff.sdc: 2292 slacks compared, 0 differ, largest gap 0.0020 ps (within 0.01)

12 Release Runs
===============

``signoff run --release`` of each configuration, into a folder of its own
(``build/signoff_release``), so that the two tops read the slices' reports
of the ``--record`` runs on the same databases. The frozen slice and top ran
side by side, then the ECO slice and ECO top:

.. code-block:: text

   17:02 to 17:47  SIGNOFF PASS vbw_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   17:02 to 18:13  SIGNOFF PASS vbw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   17:48 to 18:32  SIGNOFF PASS vbw_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   18:13 to 19:22  SIGNOFF PASS vbw_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``record`` passed in each (20 or 21 figures within 2% of
``runs/signoff.csv``), and ``rebuilt`` passed at the frozen slice (4 of 4).

13 Not Run
==========

The stages were led by hand on a kept build folder, so this is not one
untouched ``make signoff``. The ECO top's repair was not run again with the
flat reference of section 9, and the slice was not laid out again for its
leaf stage (runs/clock_insertion_02.rst).
