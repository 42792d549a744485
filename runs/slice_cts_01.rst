..
   ---------------------------------------------------------------------------
   slice_cts_01.rst : first slice clock tree against the insertion budget
   ---------------------------------------------------------------------------

=============================================
slice_cts_01: First Slice Clock Tree
=============================================

1 Tree
======

The slice clock enters at ``clk``, the midpoint of the south pin row. It
reaches 10,401 scan flops, 55 clock gates and 11 SRAMs. Of the flops, 1,540
are clocked directly and the rest sit behind the gates, which the tree
builder treats as sinks of a tree of their own and then balances against the
register tree with delay buffers.

``flow/scripts/cts.tcl`` opens ``3_place.odb`` of slice_place_03 and builds
the tree from ``clk`` with a ``BUFx12f`` root and LVT ``BUFx4``, ``BUFx8`` and
``BUFx12f`` buffers, with clock wires estimated on M5. The SRAM clock pins are
disconnected before the builder runs and hung on the register tree after it.
Clocks are then propagated, the functional SDC is read again with
``::clock_tree_built`` set so that port budgets count from the mean register
arrival, setup is repaired, hold is repaired with ``scan_en`` free and a 6 ps
margin, and the cells are legalized into ``4_cts.odb``.

``make slice-cts`` ran twice on 8 pinned threads, at SS only, and each run
took about five minutes. The builder reported the same structure both times:

.. code-block:: text

   [INFO CTS-0008] TritonCTS found 57 clock nets.
   [INFO CTS-0098] Clock net "clk"
   [INFO CTS-0099]  Sinks 55
   [INFO CTS-0101]  Average sink wire length 165.34 um
   [INFO CTS-0102]  Path depth 3 - 3
   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 1717
   [INFO CTS-0102]  Path depth 4 - 5
   [INFO CTS-0098] Clock net "u_encoder.u_write_gate.gated_clk"
   [INFO CTS-0099]  Sinks 360
   [INFO CTS-0101]  Average sink wire length 94.74 um
   [INFO CTS-0102]  Path depth 3 - 4

The sink counts of ``clk_regs`` and the gated nets include the builder's
dummy loads (177 on ``clk_regs``).

2 First Run
===========

In the first run each SRAM clock pin joined the register-tree leaf whose
buffer stood nearest to it. Four raw row SRAMs and the flops of one leaf then
shared ``clknet_leaf_105_clk_regs``, a ``BUFx8`` with 123 fF and a 171 ps
slew over up to 110 um of wire. The SRAMs were clocked up to
658.5 ps and their write data missed hold by up to 256 ps:

.. code-block:: text

   [INFO RSZ-0046] Found 2309 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -256.417 | -87938.266 | u_raw_store.g_macro[5].u_row_sram.u_macro/wd_in[42]
   [INFO RSZ-0032] Inserted 6350 hold buffers.

Setup, at +1.4 ps after its repair, ended at -42.5 ps once these buffers
were legalized.

The flops themselves were clocked between 288.7 and 416.6 ps. To find what
sets that level, every gate's branch was traced on the first run's database
with the same constraints and parasitic estimate. The branches with the fewest
delay buffers ahead of the gate are listed below, with late latencies in ps.

=========================================== ===== ========= ========== =============
Clock gate                                  Pads  Gate CLK  Gate GCLK  Latest flop
=========================================== ===== ========= ========== =============
``u_encoder.u_base_gate``                   0     145.7     183.6      361.6
``u_encoder.u_write_gate``                  0     160.2     200.8      359.4
``u_lanes.g_group[3].u_load_gate``          1     171.8     209.3      350.2
``u_raw_store.u_delay_gate``                1     177.4     213.9      334.5
=========================================== ===== ========= ========== =============

The two encoder gates are the only branches without delay buffers, so they set
the level to which the builder pads everything else (43 delay buffers, eight
in series at the root of the register tree). Their 320 and 376 flops are
spread across the slice (84 to 95 um of average sink wire), and the subtree
below each gate takes 160 to 180 ps.
The gates ahead of that subtree are synthesized ``ICGx1`` in RVT, which took
35 to 50 ps to drive their subtree roots. The latency also includes 35 to
45 ps at the ``clk`` port itself, where the SDC's ``BUFx4`` driving cell sees
the two tree roots.

3 Second Run
============

Two changes followed from the first run:

* Each SRAM gets a ``BUFx8`` of its own beside its clock pin, fed from the net
  above the nearest leaf buffer, so that no leaf carries an SRAM pin and its
  wire.
* The 55 clock gates are swapped from ``ICGx1`` RVT to ``ICGx2`` LVT before
  the tree is built.

The table compares the two runs with the plan's slice budgets. Latencies are
rising-edge arrivals at SS with 5% OCV, from the slice pin, late unless noted.

====================================== ================== ================== ============
Figure                                 Run 1              Run 2              Budget
====================================== ================== ================== ============
Delay buffers from balancing           43                 39
Cells added by the tree                2,798 (475.3 um2)  2,807 (476.7 um2)
Setup WNS after the tree               -249.0 ps          -186.6 ps
Hold WNS after the tree                -256.3 ps          -65.3 ps
Hold buffers                           6,350 (462.9 um2)  2,392 (174.4 um2)
Hold-buffer share of cell area         4.44%              1.72%              under 10%
Setup WNS / TNS, final                 -42.5 / -145.9 ps  +0.8 / 0.0 ps
Hold WNS, final (``scan_en`` free)     -0.5 ps            +1.1 ps
Flop latency, latest                   416.6 ps           370.8 ps           230 ps
Flop latency, earliest (late / early)  288.7 / 245.1 ps   270.5 / 231.5 ps
SRAM latency                           394.2 to 658.5 ps  351.6 to 440.1 ps  230 ps
Flop latency spread                    127.9 ps           100.3 ps           70 ps
Setup / hold skew (report_clock_skew)  376.2 / -416.9 ps  259.0 / -212.7 ps
Standard-cell area, final              10,424.0 um2       10,137.0 um2
====================================== ================== ================== ============

The SRAM buffers removed the first run's hold failure and most of its hold
buffers. Seven of the eleven SRAM buffers hang on one feed net
(``clknet_4_15__leaf_clk_regs``), and the SRAMs are still clocked up to 101 ps
after the mean flop (339.0 ps). The setup skew of the second run is that of
the enable check at ``u_encoder.u_base_gate``, whose gate is clocked at
126.2 ps against a launching flop at 369.3 ps. Setup and hold are met at SS
after legalization, though the hold margin of 6 ps shrank to 1.1 ps.

4 Not Met and Not Checked
=========================

The slice insertion budget of 230 ps is missed by 141 ps at the flops and by
210 ps at the SRAMs, and the 100 ps spread of flop latencies exceeds the 70 ps
of skew that the plan leaves within a slice. The figures follow the tree's
structure rather than any single cell. Three buffer levels reach the gates,
the gate adds one, and three or four more below the two encoder gates set the
level to which every other branch is padded. Bringing the slice within budget
needs a change of that structure (gate placement or split of the encoder
groups), which this run did not attempt.

Hold was checked at SS only, without the FF corner. Parasitics are placement
estimates, and the SRAM timing rests on their typical-only models, so every
SRAM figure is an estimate. Routing, ``signoff run`` on ``4_cts.odb`` and new
slice timing views were not run, so the views still carry the trial tree of
slice_place_03.
