..
   ---------------------------------------------------------------------------
   top_route_02.rst : top rebuilt on the routed slice, detailed route stalled
   ---------------------------------------------------------------------------

==============================================
top_route_02: Top Rebuilt on the Routed Slice
==============================================

1 Run
=====

The top was rebuilt from synthesis with ``make top-route top-final top-views
THREADS=8``, against a copy of the routed slice's views of slice_route_01
(``TOP_SLICE_LEF``, ``TOP_SLICE_LIB_SS``, ``TOP_SLICE_LIB_FF`` and
``TOP_SLICE_GDS`` on the make line). The repaired slice of slice_repair_01
has the same LEF.

The top had to start from synthesis. Commit ``250b2f9`` (the raster input
checks wait for the first reset) states that the netlist does not change,
but the top's synthesized netlist did: 29,604 cells against 29,577 in the synthesis report, with a
different mapping throughout. The flag and its reset term change what ABC is
given, although the checks themselves are removed. Equivalence with the RTL
is not affected.

2 Placement, Tree and Global Route
==================================

The stages before detailed routing gave these figures (placement in a fresh
session, the tree on placement estimates, global route on its own
parasitics):

===================================== ====================
Figure                                top_route_02
===================================== ====================
Placed WNS / TNS at SS                +54.3 / 0.0 ps
Top cells after placement, area       35,004, 6,437.8 um2
Tree: WNS at SS, hold at FF           +10.9, +5.5 ps
Tree: slice clock pins (estimate)     354.5 to 360.5 ps
Tree: root to register (estimate)     588.5 ps
Global route: WNS at SS, hold at FF   -16.5, -22.8 ps
Global route: overflow, hold cells    0, 1,709
===================================== ====================

The three setup misses at global route run from ``l2w_ready`` to the enables
of the L2 port's store gates (-16.5, -14.9 and -6.9 ps). The hold miss is
one input-port path, ``l2r_rsp_data[125]`` to ``fill_data[125]``, which the
hold repair had fixed before the final legalization rerouted the clock net
of its flop.

On global-route parasitics the clock arrives much later than the tree
stage's estimate (a probe in a fresh session at SS):

.. code-block:: text

   max register clock arrival SS: 696.221252 at g_node[1].u_node.east_fill_data[182]$_DFF_P_/CLK
   slice 0 clk arrival 426.179993
   slice 7 clk arrival 435.914093

The root-to-register limit of 595 ps is therefore missed by about 100 ps on
routed wires, although the tree stage read 588.5 ps. The tree's wire
estimate (M6 at double width for every clock net) does not hold for the
routed trunk.

3 Detailed Route
================

The router converged to 68 violations and stayed there:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15516.
   [INFO DRT-0199]   Number of violations = 1742.
   [INFO DRT-0199]   Number of violations = 1104.
   [INFO DRT-0199]   Number of violations = 143.
   [INFO DRT-0199]   Number of violations = 85.
   [INFO DRT-0199]   Number of violations = 68.
   [INFO DRT-0199]   Number of violations = 68.

   Viol/Layer          M3     M4     M5     M6     M7
   Metal Spacing        1      3      0      1      2
   Rect Only            0     12     48      0      0
   eolKeepOut           0      0      0      1      0

Sixty of them are rectangle-only faults on the trunk and column nets
(``clk_core_west_1``, ``clk_core_column_0``), where their double-width M4
and M5 segments meet vias. The last two passes took 11 to 13 minutes each,
and the router runs to 64 passes by default, so the run was stopped after
2 h 35 min. Nothing after the global route was saved.

4 Changes for the Next Run
==========================

* The trunk rule doubles width and spacing on M6 and M7 only
  (``flow/vbw_top/cts.tcl``).
* ``detail_route.tcl`` ends the route at pass 20, so that a stalled route
  ends and is saved as ``5_2_route_failed`` for inspection.
* ``global_route.tcl`` reads the constraints before routing (the router had
  found no clock nets) and ends with one more setup and hold round after
  the last legalization.

5 Not Done
==========

The top has no routed database, GDS, views or sign-off run. The flat timing,
top scan shift, top IR drop and top power scripts could not run.
