..
   ---------------------------------------------------------------------------
   clock_insertion_01.rst : clk_core insertion by stage, and the trunk trial
   ---------------------------------------------------------------------------

==============================================
clock_insertion_01: Insertion Delay by Stage
==============================================

1 Run
=====

The flat timing check (``make check-flat-SS``, ``flow/checks/flat_timing.tcl``)
ran on the finished top of top_route_08 with the slice of slice_route_03,
both extracted, at SS with the late derate (1.05). It now prints the clock
path to the latest pin of each slice and of the top's own registers. Its
verdict lines:

.. code-block:: text

   clk_core: 95310 clock pins, root 0.0 ps, earliest 552.1 ps at g_slice[4].u_slice/u_ctrl.stage6_addr[0]$_DFF_P_/CLK,
             latest 626.6 ps at g_slice[6].u_slice/u_lanes.g_group[2].g_lane[2].u_lane.stage_old[2]$_DFF_P_/CLK
   clock_insertion  func   SS  latest arrival ps                 626.6   limit 595        FAIL
   clock_skew       func   SS  spread of late arrivals ps         74.4   limit 100        pass

top_route_07 (the four-width trunk rule) read 613.4 ps. The three-width rule
that the deck requires is narrower, and its stages are slower.

2 Breakdown
===========

The path to the latest pin, stage by stage (SS, late, ps):

========================================= ======== ======== ===========
Stage                                     Delay    Arrival  Share
========================================= ======== ======== ===========
Port and entry buffer (SW corner)         27.7     27.7     4.4%
Trunk, three stages to the spine          147.3    175.0    23.5%
Centre buffer, two branches               63.2     238.1    10.1%
H-tree, half and column stages            92.3     330.4    14.7%
Column buffer                             60.2     390.7    9.6%
Pin wire and slice root (``clkbuf_0``)    52.6     443.3    8.4%
Slice tree, three levels                  131.5    574.8    21.0%
Gate clone (``ICGx5``) to its flops       47.6     622.4    7.6%
Wire to the flop's clock pin              4.2      626.6    0.7%
========================================= ======== ======== ===========

The top's part, from the port to the column buffer's output, is 390.7 ps
(62%), in nine BUFx16f stages of 22 to 63 ps each. The stages of the trunk
and the H-tree span 107 to 160 um and take 43 to 63 ps each, most of it the
buffer's own delay: by the kit's layer RC, 160 um of the three-width rule is
about 630 ohm and 27 fF. The slice's part is 235.9 ps, of which the root buffer, three tree
levels and a gate clone make 231.7. The latest flops of every slice are the
lanes of group 2, the furthest from the slice's clock pin, behind a cloned
stage gate. The top's own latest register
(``g_node[2].u_node.south_evict_credit``) reads 613.2 ps, behind five
balance pads of 18 to 62 ps, so the top's own registers follow the slices
and are not the limit.

The earliest pin, a control flop of slice 4 at 552.1 ps, sets the 74.4 ps
spread.

3 Fix
=====

Both levels contribute, and the kit update adds 6% to the wire capacitance
of M5 to M7 and 10% on M1 to M4, which lengthens both parts again. The first
fix is at the top, where the stage count is set by the trunk segment
(180 um): fewer and longer stages on a wider rule. The rule's width must be
an odd multiple of the minimum (M6.W.3, M7.W.3) and one of the LEF width
table's entries (0.032, 0.160, 0.288 um on M6), so it is five times the
minimum width (0.160 um). The placement estimate reads clock wires at the
layer's minimum width, whatever the rule, and cannot judge the change: at the
tree stage it read the slice pins 12 ps later with 320 um stages than with
180. The trial is therefore judged on the routed, extracted wires.

4 Trial: Five-Width Rule and 320 um Stages
==========================================

The clock tree stage of top_route_08 was run again from its placement
(``3_3_detail``) with the rule at five times the width and a trunk segment
of 320 um, then globally and detailed routed (6 threads, 0 router faults),
and extracted. The trunk and H-tree took 10 buffers instead of 13:

.. code-block:: text

   21.4   15.9   22.2   28.2 ^ clk_core_entry_buffer/Y (BUFx16f_ASAP7_75t_SL)
   27.3   20.6   56.9   85.1 ^ clk_core_trunk_1_buffer/Y (BUFx16f_ASAP7_75t_SL)
   31.5   20.8   68.0  153.1 ^ clk_core_trunk_2_buffer/Y (BUFx16f_ASAP7_75t_SL)
   76.9   54.4  102.3  255.5 ^ clk_core_centre_buffer/Y (BUFx16f_ASAP7_75t_SL)
   44.6   47.5  101.0  356.5 ^ clk_core_east_buffer/Y (BUFx16f_ASAP7_75t_SL)
   35.2   37.4   54.8  411.3 ^ clk_core_column_3_buffer/Y (BUFx16f_ASAP7_75t_SL)
          58.4   15.2  426.5 ^ g_slice[3].u_slice/clk (vbw_slice)

================================== ================== ==================
Figure (routed, SS late)           top_route_08       trial
================================== ================== ==================
Trunk and H-tree buffers           13                 10
Slice pins                         393.7 to 408.1 ps  417.6 to 434.0 ps
Slowest stage                      63.2 ps            102.3 ps
Slew at the H-tree buffers         48 to 92 ps        178 to 192 ps
================================== ================== ==================

The longer stages lost 22 to 26 ps. The centre buffer drives both 215 um
branches (76.9 fF) and the half-way buffers 215 um each, so the H-tree's
inputs see 178 to 192 ps of slew. The wider rule itself helps a little: the
214 um trunk stage took 0.32 ps/um against 0.34 ps/um for a 160 um stage
on the three-width rule. The next top build keeps 180 um stages and takes
the five-width rule, which is worth an estimated 10 to 15 ps at the slice
pins.

5 Conclusion
============

About 1,000 um of wire lie between the corner root and a slice pin, and the
routed trunk costs 0.34 to 0.39 ps/um with its buffers at SS, so the top's
part stays near 390 ps with any stage length that keeps the slew low. The
595 ps limit, with room for the kit update, needs the slice's part below
about 180 ps, against 235.9 ps now: the slice tree (root buffer, three
levels and a gate clone, 156 to 210 ps late from the pin in slice_route_03)
is the larger lever, and it needs a slice rebuild and sign-off. The limit
stays open (pending row ``check-flat-SS``).
