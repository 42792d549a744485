..
   ---------------------------------------------------------------------------
   top_route_07.rst : top of top_route_06 repaired after routing
   ---------------------------------------------------------------------------

=================================================
top_route_07: Top Repaired on Its Extracted Wires
=================================================

1 Run
=====

The routed database of top_route_06 (``5_2_route``) went through the repair
stage after routing (``flow/scripts/route_repair.tcl``), with the top's
own settings in ``flow/vbw_top/route/repair.tcl``, and was finished from
``5_3_repair``:

.. code-block:: text

   make top-repair top-final THREADS=8 \
     TOP_SLICE_LEF=build/vbw_slice/grt/vbw_slice.lef \
     TOP_SLICE_LIB_SS=build/vbw_slice/grt/vbw_slice_ss.lib \
     TOP_SLICE_LIB_FF=build/vbw_slice/grt/vbw_slice_ff.lib

(the slice views are those the top of top_route_06 was built on). The
stage's changes follow the misses of signoff_top_03:

- An input port whose nearest load lies more than 100 um away gets a
  BUFx16f at the port. ``ahb_hwdata[12]`` had been driven by the port's
  BUFx4 driving cell through 190 um of M5 in the channel between slices 5
  and 6 to a repair buffer that legalization had put beyond the slice row
  (552.3 ps at SS).
- A register clock pin over 65 ps whose net drives clock buffers moves to
  the nearest of those buffers' output nets. The tree builder had hung the
  lockup latch of top chain 34 on an upper net of the ``fill_clk`` tree
  of node 2 (79.1 ps at TT against 60).
- Hold is repaired with 8 ps of margin (was 4), since the second routing
  of the repaired nets moves their delay.

2 Results
=========

The stage's own lines:

.. code-block:: text

   route repair: 90 input ports buffered at the port, 1 clock pins moved to a leaf net
   [INFO RSZ-0038] Inserted 52 buffers in 61 nets.
   [INFO RSZ-0038] Inserted 111 buffers in 222 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 1307 endpoints with hold violations.
       0 |  0 |    0 | 0 | +0.0% | -35.823 | -705.410 | u_rast_in.input_tile[7]$_DFF_P_/D
   final |  0 | 1283 | 0 | +0.0% |   8.002 |    0.000 | ...
   [INFO DRT-0199]   Number of violations = 0.

   lockup_34_0   81.4 ps  clknet_2_2__leaf_g_node\[2\].u_node.fill_clk
                 -> clkbuf_leaf_29_g_node\[2\].u_node.fill_clk (6.9 um)

The port buffers took the long wire off the ports, which made the raster
inputs 35.8 ps early for hold at FF; the repair closed that with 1,283
hold buffers. Every signal wire was routed again along the incremental
global route's guides, with no fault in 43 minutes.

====================================== ================== ==================
Figure (flow, SS and FF)               top_route_06       top_route_07
====================================== ================== ==================
Setup WNS / TNS at SS                  +23.1 / 0 ps       -43.3 / -85.4 ps
Hold at SS / FF                        +11.0 / -9.4 ps    +12.8 / +3.2 ps
Hold at FF, shift mode                 n/a                +3.2 ps
Pins over the 320 ps slew limit (SS)   48 (552.3 ps)      5 (352.6 ps)
Router violations                      0                  0
Top cell area (flow)                   7,439.7 um2        about 8,130 um2
====================================== ================== ==================

The four setup misses are the repair's own: it judged its new nets on
estimates. On ``rast_data[198]`` a hold buffer (BUFx2) was put between the
port buffer and the 190 um wire, and drove it at 135 ps of slew
(``wire17548/A`` read 274 ps); on ``rast_ready`` a BUFx2 in the output's
buffer chain drove 12.6 fF. Both miss by 42.7 ps.

3 Second Round
==============

The stage therefore runs a second time on its own result (``5_4_repair``),
where the first round's nets are extracted. Its first start stopped in
``repair_timing -setup``:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

on the first move, a buffer removal; with ``-skip_buffer_removal`` the
round sized ten cells to a faster threshold voltage (-43.3 ps to +8.1 ps on
its estimate) and added 85 hold buffers, and the router cleared every fault
again. Its finish (run beside the sign-off in a scratch folder, from the
same scripts) read:

====================================== ================== ==================
Figure (flow, SS and FF)               first round        second round
====================================== ================== ==================
Setup WNS / TNS at SS                  -43.3 / -85.4 ps   -12.8 / -12.8 ps
Hold at SS / FF                        +12.8 / +3.2 ps    +13.3 / +6.9 ps
Pins over the 320 ps slew limit (SS)   5 (352.6 ps)       4 (352.7 ps)
====================================== ================== ==================

The last setup miss is ``rast_data[198]`` again: the hold buffer that
drives the long wire is still a BUFx2, and the wire read 144.6 ps routed
against the estimate that the round's threshold swap was judged on. The
slew misses are the inputs of output buffers at the south edge
(``ahb_hrdata``), which a 190 um M5 wire in the channel reaches from the
spine; the repair's buffering reads those nets on estimates and sees no
fault. Each round routes every net again, so the long channel wires come
out with other delays each time; a repair that routes only the nets it
touched would converge. The top's default finish reads ``5_4_repair``.

4 Sign-off
==========

signoff_top_04 judged the finish from ``5_3_repair`` (the first round),
which was the routed top at hand when the run started.

.. image:: top_route_07.png
