..
   ---------------------------------------------------------------------------
   slice_cts_04.rst : planned slice clock tree trials
   ---------------------------------------------------------------------------

==============================================
slice_cts_04: Planned Slice Tree at the Tree Stage
==============================================

1 Run
=====

This is the third attempt at the flat clock insertion limit (626.6 ps
against 595 in make_signoff_01, 645.8 ps with the kit update's scaled
extraction). The first was the top's wider trunk with longer stages
(runs/clock_insertion_01.rst), the second four builder settings for the
slice (runs/slice_cts_03.rst). This one replaces the builder's tree above the
733 gate clones with a planned tree.

Each trial ran the tree part of ``flow/scripts/cts.tcl`` (gate clones, SRAM
buffers, their repair and legalization) on the ``3_place`` database of the
make_signoff_02 build (commit ``367d049``), then either the committed
builder call (t0) or the planned tree, then legalization and the stage's
latency report. No timing repair ran, and each trial took about 3.5 min at
2 threads. The trial script was kept outside the repository and is not
committed, because no trial was adopted.

The planned tree treats the 733 gate clones, the 11 SRAM buffers and groups
of ungated flops alike. The 1,632 ungated clock pins were grouped like the
gate clones (up to 24 pins within 16 um) behind a BUFx8 each, which gave 875
sinks. Each level split its sinks in halves across the longer side until a
group met a pin count and a span, and placed one buffer at each group's
centre (moved out of a macro's halo where the centre fell inside one). The
root buffer stood at the slice's clock pin.

2 Figures
=========

The figures are SS late arrivals in ps from the latency report. "Port" is
the arrival at the slice's clock pin, which is the delay of the constraints'
driving cell (BUFx4) into the root net, and "total" adds it to the latest
flop, since the port's load is what the planned root changes most. The
groups are the counts per level, from the leaves up.

===== ========================================= ===== ====== ====== ====== ======
Trial Tree                                      Port  Latest Total  Spread SRAM
===== ========================================= ===== ====== ====== ====== ======
t0    builder (committed)                       43.5  202.3  245.8  46.1   221.2
p1    BUFx12f 128, BUFx16f 16, root to 16       6.7   268.1  274.8  122.2  290.4
p2    128, 32, 8, root to 8                     6.7   273.5  280.2  109.4  287.4
p4    128, 32, 8, 4, 2, root to 2               6.7   243.6  250.3  33.0   259.5
p5    128, 32, 8, 4, BUFx24 root to 4           6.5   244.8  251.3  53.2   258.1
p6    BUFx16f leaves 64, 16, 8, 4, 2            6.7   248.5  255.2  32.9   262.9
i1    as p4, inverters (INVx8, INVx13)          17.5  249.8  267.3  37.7   266.3
i2    inverters 128, 32, 16, root to 16         17.5  385.6  403.1  212.3  408.0
p7    BUFx12f 128, BUFx16f 16, BUFx24 2         6.7   227.7  234.4  34.3   246.2
p8    128, 32, BUFx24 2                         6.7   239.1  245.8  41.0   258.8
p9    BUFx16f 64, BUFx16f 8, BUFx24 2           6.7   231.0  237.7  33.7   247.6
p10   clones of 12 flops, 128, 16, 1            6.7   247.7  254.4  44.9   268.0
p11   as p7, one size larger at each level      6.7   233.0  239.7  34.0   251.4
p12   as p7, clones of 16 flops, BUFx24 root    6.5   230.1  236.6  31.7   250.2
===== ========================================= ===== ====== ====== ====== ======

The best planned tree, p7, reads 11.4 ps less than the builder's in total,
all of it at the port. Its path (SS late, ps):

.. code-block:: text

     6.7     21.2  clk_tree_root/A BUFx16f_ASAP7_75t_SL
    28.8     20.5  clk_tree_root/Y fanout 3
    55.5     84.2  clk_tree_l2_1/A BUFx24_ASAP7_75t_SL
    97.0     50.2  clk_tree_l2_1/Y fanout 9
   120.4     85.3  clk_tree_l1_15/A BUFx16f_ASAP7_75t_SL
   157.0     38.3  clk_tree_l1_15/Y fanout 9
   162.4     40.7  clk_tree_l0_121/A BUFx12f_ASAP7_75t_SL
   189.0     26.7  clk_tree_l0_121/Y fanout 8
   191.0     27.1  u_raw_store.g_macro[6].u_row_sram.u_capture_gate.u_icg/CLK ICGx5_ASAP7_75t_SL
   232.3     51.2  u_raw_store.g_macro[6].u_row_sram.u_capture_gate.u_icg/GCLK fanout 21
   234.4     51.4  row_data[407]$_DFF_P_/CLK SDFHx1_ASAP7_75t_L

(columns: arrival, slew, pin, cell or fanout)

3 Diagnosis
===========

Every buffer stage costs 20 to 30 ps at SS whatever its size, and a gate
clone 36 to 52 ps. The slice's far flops lie about 210 um from its clock
pin, at the north row's capture registers. A tree with few levels needs long
wires at its top (27 ps from the root to the half buffers and 23 ps from
those to the column buffers in p7), and a tree with short wires needs more
levels (p4 and p6). Inverter stages were no faster than buffers at SS and
loaded their drivers with 4.6 to 7.4 fF inputs. Smaller gate clones (p10,
p12) took 10 to 15 ps off the clone's own delay but added sinks, and the
levels above them lost it again.

The slice-alone total overstates the gain in the flat design. The top drives
the slice pin with a BUFx16f column buffer rather than the constraints'
BUFx4, and in the flat timing of make_signoff_01 the pin wire and the
builder's root buffer took 52.6 ps together (runs/clock_insertion_01.rst),
of which about 24 ps is the wire. Counted that way, the builder's tree
reaches its latest flop at about 226 ps from the column buffer and p7 at
about 234 ps, so the planned tree is estimated to gain nothing at the top.
No trial was committed.

4 Result
========

The three attempts place the latest arrival near 1,210 um of clock wire from
the corner root (about 1,000 um in the top, 210 um in the slice) at 0.34 to
0.39 ps/um routed, plus the slice's gate clone. The limit of 595 ps stays
missed with the best figure of make_signoff_01 (626.6 ps, and 645.8 ps with
the scaled extraction), and the rows ``check-flat-SS`` and
``check-insertion-eco`` in signoff/pending give the cause. A root nearer
the far slices would need the clock spine to reach the block elsewhere than
its southwest corner, which the specification fixes.
