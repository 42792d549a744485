..
   ---------------------------------------------------------------------------
   clock_insertion_02.rst : insertion of the mended design, top gate clones
   ---------------------------------------------------------------------------

==================================================
clock_insertion_02: Insertion of the Mended Design
==================================================

1 Run
=====

The flat timing of the mended design's frozen levels (``make check-flat-SS``
in make_signoff_06) read a latest arrival of 637.1 ps against 626.6 ps at
release 1.0 (runs/clock_insertion_01.rst). The flat log prints the clock path
to the latest pin of each slice and of the top's own registers, and those
paths were set against the release's breakdown. The cause found was mended
in the top's clock-tree stage, and the top was laid out again in
make_signoff_07 on the same slice views.

2 Cause
=======

The latest pin was no longer a slice flop but a register of the top
(``g_node[1].u_node.east_fill_data[11]``, the fill stage of spine node 2):

.. code-block:: text

   clk_core: 95505 clock pins, root 0.0 ps, earliest 553.3 ps at g_slice[3].u_slice/fill_record_line[3]$_SDFFE_PN0P_/CLK,
             latest 637.1 ps at g_node[1].u_node.east_fill_data[11]$_DFF_P_/CLK
     326.0 ^ clk_core_east_buffer/Y (BUFx16f_ASAP7_75t_SL)
     363.3 ^ clk_core_gates_3_buffer/Y (BUFx12f_ASAP7_75t_SL)
     427.8 ^ clkbuf_2_1__f_clk_core_gates_3/Y (BUFx12f_ASAP7_75t_SL)      three builder levels
     496.9 ^ g_node[2].u_node.u_fill_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
     635.6 ^ clkbuf_leaf_9_g_node[2].u_node.fill_clk/Y (BUFx8_ASAP7_75t_SL) four builder levels
     637.1 ^ g_node[1].u_node.east_fill_data[11]$_DFF_P_/CLK

The fill gate of node 2 clocks 263 registers. The gate stood nearest column
3, so it hung on column 3's gate region, while its registers lie under
column 2. The builder reached the gate through three levels and the
registers through four more, the last of them 66.7 ps on a long wire. The
balance stage gives each gate's group pads up to the slices' mean register
arrival, and this group was already 33.4 ps past that mean with none
(``reports/4_cts_latency.txt``), so nothing could bring it back. The top's
latest register at release 1.0 had read 613.2 ps, behind five pads.

The slices' own latest flops, the lane bank registers of group 1, read
620.6 to 633.3 ps. Against release 1.0 (slice 6, 626.6 ps), by part of the
path (SS, late, ps):

====================================== ============ =================
Part                                   Release 1.0  make_signoff_06
====================================== ============ =================
Root to the column buffer's output     390.7        372.7 to 385.5
Pin wire and slice root buffer         52.6         48.4 to 53.5
Slice tree, three levels               131.5        149.4
Gate clone to its flops                47.6         41.0
Wire to the flop's clock pin           4.2          4.0
Latest slice flop                      626.6        620.6 to 633.3
====================================== ============ =================

The top's trunk and H-tree are 5 to 18 ps faster than at release 1.0. The
slice's tree is 11.8 ps slower, nearly all in its leaf stage
(``clkbuf_leaf_31_clk``, 87.1 ps, on a long wire from the level above),
and the slices of column 1 arrive 10.8 to 12.7 ps after those of the other
columns, because the column 1 buffer (57.0 ps against 46.7 to 50.6) and
its pin wire (53.3 ps against 48.4) are slower. The slice's own sign-off
reads its latency 5.1 ps higher than release 1.0's (201.8 ps against
196.7).

3 Mend
======

The top's clock gates are now cloned like the slice's, once for each group
of at most 24 registers within 16 um, each clone an ``ICGx5`` LVT cell at
its group's centre driving the group directly (``flow/vbw_top/cts.tcl``,
``clone_gate`` in ``tree.tcl``). The clones are cut before the column
regions are drawn, so that each clone hangs on the region of the column
nearest its own registers. The 85 gated groups became 731 clone groups.

A trial of the clones alone, with each clone still on its original gate's
region, ran the tree stage on make_signoff_06's placement. It took the
top's latest register from 667.8 to 656.2 ps at the tree stage's
global-route estimate, but the clones of node 2's fill gate still stood 18
to 31 ps past their target, because their tree started at column 3's
region and ran back 215 um to column 2. With the regions drawn after the
clones (make_signoff_07, tree stage on its own placement):

============================================ ============== ==============
Tree stage, global-route estimate (ps)       make_signoff_06 make_signoff_07
============================================ ============== ==============
Least need of a group, first pad round       -41.0          +44.6
Groups past their target after the pads      0 to +33.4     up to +13.1
Top register latest, SS late                 667.8          655.7
Slice pins, SS late                          435.3 to 442.1 436.2 to 444.3
Leaf tree and pad cells                      3,204          2,382
Hold cells of the tree stage                 5,748          2,812
============================================ ============== ==============

Every group now needs pads, so the top's registers follow the slices'
mean. The slice's tree and the column 1 arrival were not changed: the
slice is frozen with its committed views, and a mend of its tree needs a
new slice layout.

4 Result
========

``make check-flat-SS`` on the routed top of make_signoff_07 and the same
slice:

.. code-block:: text

   clk_core: 95505 clock pins, root 0.0 ps, earliest 556.1 ps at g_slice[0].u_slice/fill_record_line[3]$_SDFFE_PN0P_/CLK,
             latest 631.1 ps at g_slice[5].u_slice/u_lanes.g_group[1].g_lane[1].bank_depth[94]$_DFF_P_/CLK
   clock_insertion  func   SS  latest arrival ps                 631.1   limit 595        FAIL
   clock_balance    func   SS  top latest past slices ps         -22.4   limit <= 0       pass
   clock_skew       func   SS  spread of late arrivals ps         75.1   limit 100        pass

================================== ================= ================= =================
Flat, SS late (ps)                 Release 1.0       make_signoff_06   make_signoff_07
================================== ================= ================= =================
Latest arrival                     626.6 (slice 6)   637.1 (top)       631.1 (slice 5)
Top's latest register              613.2             637.1             608.7
Column buffer outputs              390.7 (slice 6)   372.7 to 385.5    378.4 to 383.4
Slice part, column buffer to flop  235.9             247.7             247.7
Spread of late arrivals            74.4              83.7              75.1
================================== ================= ================= =================

The top's registers now arrive 22.4 ps before the latest slice flop, and
the new check ``clock_balance`` in ``flow/checks/flat_timing.tcl`` holds
them there: it read +3.7 ps (FAIL) on make_signoff_06's databases and -22.4
ps (pass) on these. The latest arrival is still 4.5 ps later than release
1.0's, because the slice's tree is 11.8 ps slower and the top's part is 7.3
ps faster. That part of the cause lies in the frozen slice, whose layout
this run did not change. A slice whose leaf stage does not run 87.1 ps
would bring the latest arrival under release 1.0's figure, and the next
slice layout is where that is to be mended.
