..
   ---------------------------------------------------------------------------
   top_route_04.rst : top tree, routing and final views on M6 and M7
   ---------------------------------------------------------------------------

=================================================
top_route_04: Top Routed to GDS, Trunk on M6, M7
=================================================

1 Run
=====

``make top-final top-views THREADS=8`` reran the top from its clock tree at
commit ``661a806``, on the placement of top_route_02 and the routed and
repaired slice views of slice_repair_01 (the slice RTL before ``6f052ba``).
Three changes took effect: the clock nets' lowest layer is M6
(``min_clock_layer``), so the trunk and H-tree route only on M6 and M7, the
leaf trees carry no non-default rule, and the router keeps its result after
12 passes when violations remain (``route_keep_violations``).

The build folder was lost with the machine after the run, so this record
keeps the figures that were read off the logs and reports during the run;
no further log lines can be quoted.

2 Global Route
==============

A first global route, with the clock nets held to M6 and M7 and the leaf
trees still carrying the tree builder's own non-default rule, overflowed for
48 congestion iterations and reported GRT-0273; it was stopped. With the
leaf trees built by ``-apply_ndr none``, the second global route met no
overflow after four extra iterations.

====================================== ================== ==================
Figure                                 top_route_03       top_route_04
====================================== ================== ==================
Tree: WNS at SS, hold at FF            -1.8, +4.7 ps      -1.8, +4.7 ps
Global route: WNS at SS before repair  -36.2 ps           -6.8 ps
Global route: WNS at SS after repair   n/a                +1.6 ps
Global route: hold at SS / FF          +19.5 / +6.0 ps    +13.5 / +6.0 ps
Hold cells (area)                      2,148              835 (61.0 um2)
Clock at the slice pins (grt est.)     568.6 to 587.6 ps  365.5 to 375.7 ps
Top standard-cell area                 8,022.3 um2        7,928.7 um2
====================================== ================== ==================

A probe on global-route parasitics read the trunk's first segment at 45.0 ps,
the die centre at 186.1 ps and the four column nodes at 319 to 324 ps. The
tree stage had balanced on placement estimates, which read the trunk about
70 ps slower than the global route does, so the pads before the top's own
registers came out too long.

3 Detailed Route
================

The router's violations by pass: 13,241, 2,835, 4, 4, 2, 2 and 2 to pass 12.
The two left are between ``clk_core`` and ``rst_core_n`` on M6 at the die
edge, at (0, 8.944): a metal spacing and an end-of-line keep-out fault
between the clock port's stub, which carried the trunk's double-width rule,
and the reset port's wire beside it. The database was kept for sign-off.

4 Results
=========

The finish stage extracted the routed top and wrote 6_final (database, DEF,
netlist, SPEF), the GDS with the slice layouts, and the top's LEF and its
SS and FF Liberty views.

====================================== ==================
Figure (extracted SPEF)                top_route_04
====================================== ==================
Setup WNS at SS                        -8.3 ps (-9.5 ps shift)
Hold WNS at FF                         -17.3 ps (shift -17.3 ps)
Clock at the slice pins (SS)           360.3 ps
Latest top register clock (SS)         637.6 ps against 595
Router violations                      2 (kept)
VDD and VSS bumps, M9 points           200 / 1,780 and 200 / 1,800
====================================== ==================

The setup miss runs from ``l2w_ready`` to the enable of
``u_l2_port.g_store[2].u_gate.u_icg``: the input's budget is referred to
570.6 ps of clock, against 413.1 ps at the gate. The hold misses
(``l2r_rsp_data[133]`` to ``fill_data[133]`` and about ten more endpoints of
``fill_data``, ``east_fill_data`` and ``input_tile``) are the same
reference the other way: input ports referred to 356.8 ps of clock, against
424.8 ps at the capturing flops.

The project's SLVT check read 15.10% (11,157 of 73,894 cells) in the slice
and 8.04% (3,570 of 44,393) at the top, both under 32%.

5 Fixes Taken Forward
=====================

- The clock port's stub gets no non-default rule (``flow/vbw_top/cts.tcl``),
  which removes the pair of faults at the die edge.
- The tree stage measures its balance on a global route with
  ``estimate_parasitics -global_routing`` instead of placement estimates,
  so the pads to the top's registers follow the routed trunk.
- ``flow/checks/spef_stitch.tcl`` matched net names by ``string match``,
  which reads a bus's brackets as a pattern, and failed on
  ``fill_rsp_data[232]``; it now compares the prefix as a string.

The sign-off run on this database (signoff_top_01) was cut off with the
machine before it ended; no verdict exists.
