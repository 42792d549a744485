..
   ---------------------------------------------------------------------------
   top_route_05.rst : top rebuilt beside the slice, repaired after routing
   ---------------------------------------------------------------------------

==================================================
top_route_05: Top Rebuilt, Routed and Repaired
==================================================

1 Run
=====

The top was rebuilt from synthesis at commit ``053f309`` while the slice of
slice_route_02 was in detailed route:

.. code-block:: text

   make top-final top-views top-bumps THREADS=6 \
     TOP_SLICE_LEF=build/vbw_slice/grt/vbw_slice.lef \
     TOP_SLICE_LIB_SS=build/vbw_slice/grt/vbw_slice_ss.lib \
     TOP_SLICE_LIB_FF=build/vbw_slice/grt/vbw_slice_ff.lib

The slice views are those of the globally routed slice (``make
slice-grt-views``), with its own tree and placement estimates. Sign-off and
the project's flat timing read the routed slice's views, netlist and SPEF.
The changes since top_route_04 are the clock port's stub without a
non-default rule, the tree balanced on a global route, and a repair stage
on the extracted wires before the finish (``5_3_repair``).

2 Stages
========

====================================== ==================
Figure                                 top_route_05
====================================== ==================
Top cells at synthesis                 29,604
Placement: setup WNS at SS (clk_core)  +72.6 ps
Tree: WNS at SS, hold at FF            +19.1 ps, +5.5 ps
Tree: balance rounds, needs (ps)       -4.7..159.3, 1.3..42.3, -6.9..21.6
Global route: WNS at SS, hold at FF    +5.4 ps, +6.0 ps
Global route: overflow, hold cells     0, 383 (27.9 um2)
====================================== ==================

The balance rounds measure every group on a global route, so the pads now
follow the trunk's routed delay rather than the placement estimate.

The router stopped at its twelfth pass with three rectangle-only faults,
all on the east H-tree segment ``clk_core_east_1`` on M6 near
(651.4, 217.3), and kept the database:

.. code-block:: text

   13548, 1533, 874, 22, 5, 5, 3, 3, 3, 3, 3
   violation type: Rect Only
   	srcs: net:clk_core_east_1
   	bbox = (651.3760, 217.2640) - (651.4080, 217.3120) on Layer M6

The pair of faults at the clock port of top_route_04 is gone.

3 Repair After Routing
======================

On the extracted wires the routed top read -31.5 ps at SS (TNS -36.5 ps),
-3.1 ps of hold at FF and 105 electrical faults. The repair stage found:

.. code-block:: text

   [INFO RSZ-0034] Found 104 slew violations.
   [INFO RSZ-0038] Inserted 125 buffers in 101 nets.
   [INFO RSZ-0034] Found 375 slew violations.
   [INFO RSZ-0038] Inserted 159 buffers in 273 nets.
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 18 hold buffers.
   route repair: 0 gates upsized, 760 nets changed

The repair's route ended in the same three faults at the east H-tree
segment, which were kept.

4 Results
=========

The finish stage's figures, on the extracted SPEF with the globally routed
slice's views:

====================================== ================== ==================
Figure                                 top_route_04       top_route_05
====================================== ================== ==================
Setup WNS / TNS at SS                  -8.3 ps / n/a      -15.5 / -30.3 ps
Hold WNS at SS / FF                    n/a / -17.3 ps     +13.6 / +3.5 ps
Pins over the 320 ps slew limit        n/a                2 (340.7 ps)
Latest top register clock (SS)         637.6 ps           604.8 ps
Slice clock pins (SS)                  360.3 ps           353.7 to 360.8 ps
Router violations (kept)               2                  3
====================================== ================== ==================

Hold at the input ports is closed. The two setup misses run from
``rast_data[147]`` and ``rast_valid`` to the raster input register: the
port budget is referred to the registers' mean clock (609.0 ps), the
capturing flop is clocked at 508.0 ps, and the input path carries two hold
buffers and a 157 ps wire to the flop. The latest top registers (about
605 ps) still sit past the 595 ps limit.

The routed top's scan chains shift: ``scan-sim: PASS, 36 chains, 95383
flops, every flop on one chain``. The widest channel between slices is
10.368 um (``check-channel``).

.. image:: top_route_05.png
