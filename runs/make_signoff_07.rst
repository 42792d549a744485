..
   ---------------------------------------------------------------------------
   make_signoff_07.rst : new top layout, ECO slice, led stage by stage
   ---------------------------------------------------------------------------

=====================================================================
make_signoff_07: New Top Layout and the ECO Slice of the Mended RTL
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

7 Not Run
=========

Not run in this record: the ECO slice's sign-off on its second build, the
ECO top on the new top, the own ECO checks, the hand-off of the new top and
of both ECO levels, and any release run. The slew stage of the top ran with
an earlier wording of one comment in ``flow/scripts/route_slew.tcl``, which
was corrected afterwards; the code is the same, but the stage's content
stamp now differs, so the next make of the top runs it again from that
stage.
