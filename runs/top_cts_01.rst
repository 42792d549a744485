..
   ---------------------------------------------------------------------------
   top_cts_01.rst : top clock tree, trunk and H-tree to the slices
   ---------------------------------------------------------------------------

==============================================
top_cts_01: Top Clock Tree
==============================================

1 Tree
======

``make top-cts THREADS=4`` built the top's tree on the placed top of the
margin-row floorplan (top_place_03 outline, raster input register and merge
grant flops in the RTL). The slice views came from the slice's clock-tree
database of slice_cts_02 (``write_timing_model`` at SS, no driving cell:
clock tree path 145.0 to 202.8 ps, mean 173.9 ps). The placement under the
tree, with these views and ideal clocks, gave a ``clk_core`` WNS of +54.3 ps
(TNS 0) and 2 slew faults.

``flow/vbw_top/cts.tcl`` starts the trunk with a buffer in the margin row
beside the ``clk_core`` pin, runs it up the west margin and along the spine to
the centre, and builds an H-tree to the four column nodes and the eight slice
clock pins over equal lengths. Trunk and H-tree buffers are ``BUFx16f`` SLVT,
at most 180 um apart, and their nets take a double-width, double-spacing rule.
A trial on the same stage gave 28 to 31 ps per 100 um with the rule and 37 ps
without it. Each column node also feeds a region buffer one stage ahead of the
slice pins, under which the leaf trees of the top's own flops are built with
``clock_tree_synthesis -clk_nets``. Chains of ``BUFx2`` pads then bring each
group of top flops to the slices' mean flop arrival (pin arrival plus the
view's mean insertion).

Two trials of the stage decided its form. The first placed every trunk buffer
at the spine's height, so its first stage drove 359 um of wire at a 193 ps
slew, and it reached the slice pins at 465 ps. It also read the reset bounds
from the mean arrival, which gave -682 ps on ``rst_core_n`` paths. The reset
inputs now take a plain ``-clock`` input delay in both top SDC files.

2 Results
=========

Arrivals are rising-edge, late, at SS with 5% OCV and placement parasitics.

.. code-block:: text

   slice pin late max, ss                      363.9
   slice pin late spread, ss                     4.2
   top register late min, ss                   525.1
   top register late max, ss                   577.5
   slice view tree path early late, ss         145.0    202.8
   root to register late max, ss               577.5
   register arrival spread late, ss             72.8

====================================== ================== ============
Figure                                 top_cts_01         Budget
====================================== ================== ============
Root to slice clock pin                359.7 to 363.9 ps  330 ps (plan)
Spread of the eight pin arrivals       4.2 ps             30 ps
Root to any flop or macro              577.5 ps           595 ps
Late arrival spread, all registers     72.8 ps            100 ps
Setup WNS / TNS at SS                  -6.2 / -11.9 ps
Hold WNS at SS / FF                    +16.7 / +5.2 ps
Hold WNS, ``scan_en`` free             +5.2 ps
Hold buffers                           6,875 (501.2 um2)  under 10%
Cells added by the tree                3,034 (482.0 um2)
SLVT share of cells                    5.5%               32%
====================================== ================== ============

The pins arrive 34 ps after the plan's 330 ps, and the 595 ps limit still
holds with 17.5 ps to spare at the top's flops. The register spread counts
the slices' flops through the view's tree path.

3 Not Checked
=============

Placement parasitics only. The slice views come from its clock-tree database,
not from its routed one, and the register figures are not flat timing: the
project's flat-timing check runs on the routed netlists and SPEF.
