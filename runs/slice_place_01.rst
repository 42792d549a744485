..
   ---------------------------------------------------------------------------
   slice_place_01.rst : first placement of the slice
   ---------------------------------------------------------------------------

=====================================
slice_place_01: First Slice Placement
=====================================

1 Run
=====

The slice was taken from its RTL through synthesis, scan swap, floorplan,
timing-driven global placement, scan stitching, repair and detailed placement
with ``make slice-place`` on 8 threads. The RTL was that of the working tree,
before its first commit, at ``LANES = 16``. Timing is at SS with ideal clocks,
5% OCV, 10% on the SRAMs and 30 ps of setup uncertainty, in the functional
mode's constraints (``constraints/vbw_slice_func.sdc``).

The first synthesis gave the counts below. The cell area is 2.8 times the
plan's estimate, and it sets the outline at the specified 52%.

================================ ============
Figure                           Value
================================ ============
Cells (ABC buffers included)     62,246
Flops, all swapped to SDFH       10,076
SLVT share at synthesis          17.0%
SLVT share after placement       12.3%
Cell area with scan flops        8,514.9 um2
Macro area                       8,778.0 um2
Core (die 196.128 x 177.120)     191.808 x 172.800 um
Starting utilization             52.2%
================================ ============

2 Scan enable in the placement timing
=====================================

The first attempt read the functional constraints with ``scan_en`` released
from its case analysis, so that shift paths would be timed in the flow. At
placement that timed the scan enable tree (every SE pin, 10,000 loads) at the
functional period after an input delay of 60% of it. The resizer spent the run
on that tree, and timing repair started from 12,791 failing endpoints:

.. code-block:: text

   [INFO RSZ-0094] Found 12791 endpoints with setup violations.
   0* | ... | -1476.827 | ... | 12791 | row_data\[368\]$_DFF_P_/SE

The run was stopped. The RTL changed between the two attempts (10,380 flops
then). The placement stages now read the functional constraints
as written, with ``scan_en`` held at 0. The enable is to be released only in
the hold repair after the clock tree, where the shift paths need it.

3 Placed timing
===============

With the enable held, repair at placement closed the register paths. Every
remaining miss starts at ``rst_n``. That input is not registered at the slice
edge: after the 566 ps that the top level takes, it still fans out to the
synchronous resets of about 10,000 flops.

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk_core)
   Endpoint: u_fill.last_beat[1]$_SDFFE_PN0P_
     565.8  565.8 v input external delay
     ... 8 buffers and 2 gates ...
                              -8.3   slack (VIOLATED)

The table gives the slack at SS at each step.

============================== ============ ============== ========
Step                           WNS (ps)     TNS (ps)       Hold (ps)
============================== ============ ============== ========
Enable released, after repair  -1,476.8     -7,378,562     12.3
Global placement               -260.2       -173,106       n/a
After ``repair_design``        -260.4       -178,847       12.4
After ``repair_timing``        -8.3         -23.2          12.3
============================== ============ ============== ========

The target at placement is -47 ps (5% of the period), which is met. The
register path with the least slack is 25 cells deep, from
``u_ctrl.row_count[2]`` to ``u_lanes.g_group[3].g_lane[3].u_lane.stage_old[14]``
(+0.7 ps), and the raw rows' write data reaches
``u_raw_store.g_macro[2].u_row_sram.u_macro/wd_in[61]`` through 850 ps of logic
(+12.8 ps). Neither leaves room for clock skew.

The stages took the times below on 8 threads.

=========================================== ==========
Stage                                       Time
=========================================== ==========
Synthesis (Yosys)                           1 min 50 s
Link, scan swap and cell count              24 s
Floorplan, taps, grid and pins              27 s
Global placement, stitching, port buffers   6 min 5 s
Repair and detailed placement               2 min 35 s
=========================================== ==========

4 Layout
========

The picture shows the placed slice without its power grid: the north row of
the tag macro, the mask and the seven raw rows with their pin channels
(hatched), record A and record B in the south corners, and the signal pins
along the south edge.

.. image:: slice_place_01.png

5 Not checked
=============

No clock tree was built, so hold (12.3 ps) is with ideal clocks. Routing and
congestion were not run. The early sign-off run judged constraints and taps
only (SIGNOFF PARTIAL, nothing failing).
