..
   ---------------------------------------------------------------------------
   slice_cts_03.rst : slice clock tree trials for a lower insertion delay
   ---------------------------------------------------------------------------

=================================================
slice_cts_03: Slice Tree Trials at the Tree Stage
=================================================

1 Run
=====

The flat latest clock arrival of the top is 626.6 ps against 595, and 235.9
ps of it lie inside the slice (runs/clock_insertion_01.rst). The slice's
latest path at the tree stage, from the slice's clock pin (SS, late, ps,
``3_place`` of make_signoff_01, the tree of ``flow/scripts/cts.tcl``):

.. code-block:: text

   clk (in), driving cell of the constraints        46.3
   clkbuf_0_clk          BUFx12f  fanout 2          29.1
   clkbuf_1_0_0_clk      BUFx12f  fanout 4          28.8
   clkbuf_3_3_0_clk      BUFx12f  fanout 11, 52.8 fF  37.2
   clkbuf_leaf_18_clk    BUFx12f  13 gates, 38.5 fF   62.4
   u_stage_gate.u_icg_10 ICGx5    17 flops, 18.6 fF   46.7
   flop clock pin                                    2.5

The register tree without gates is padded by two buffers (``delaybuf_0``
and ``clkbuf_regs_0``, 51 ps) to the gates' branch, so the gated branch sets
the maximum. Each trial ran the tree part of ``cts.tcl`` alone (gate clones,
SRAM buffers, the builder and its repair; no timing repair) at 2 threads on
the same ``3_place`` database, with the settings below changed. The figures
are the slice's latency report (late at SS, from the pin's arrival).

===== ============================================ ========= ========= ======== =========
Trial Change                                       Max ps    Mean ps   Spread   Buffers
===== ============================================ ========= ========= ======== =========
t0    none (the committed tree)                    209.2     181.9     52.9     194
t1    BUFx16f and BUFx24 allowed, BUFx24 root,     230.2     208.6     44.4     274
      gate clusters of 6 within 25 um
t2    t1 and clones of up to 16 flops in 12 um     231.2     209.0     53.6     306
t3    BUFx12f to BUFx24 only, BUFx24 root and      235.3     203.6     63.8     163
      leaves, gate clusters of 20 within 50 um
t4    t3 and clones of up to 32 flops in 20 um     238.4     212.2     49.4     154
===== ============================================ ========= ========= ======== =========

t0 repeats the flow's figure (209.5 ps after the flow's timing repair).

2 Result
========

Every change of the builder's buffers and clusters made the tree later by
21 to 29 ps. Smaller gate clusters added buffers and levels above the
leaves, and larger buffers and clusters made the leaves slower. The trials
did not show which part of the builder's choice costs the most. The
builder's own settings are therefore not the fix. The next attempt is a
planned tree for the 733 gate clones (leaf buffers placed at the centres of
fixed groups of clones, one level of column buffers, one root at the clock
pin), built before the builder runs on the rest, as the top's trunk is
(``flow/vbw_top/cts.tcl``). No change was committed to the slice's tree.
