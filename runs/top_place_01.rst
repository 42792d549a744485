..
   ---------------------------------------------------------------------------
   top_place_01.rst : first placement of the top level
   ---------------------------------------------------------------------------

=======================================
top_place_01: First Top-Level Placement
=======================================

1 Run
=====

The top level was taken from its RTL through synthesis, scan swap, floorplan,
power grid, timing-driven global placement, scan stitching, repair and
detailed placement with ``make top-place THREADS=4``. The RTL was the working
tree's file list of ``design.json``, with ``vbw_slice`` a black box. The slices
were read as the slice flow's first placed views (``build/vbw_slice/vbw_slice.lef``
and ``vbw_slice_ss.lib``, written with ideal clocks). Timing is at SS with ideal
clocks, 5% OCV and 30 ps of setup uncertainty, in the functional mode's
constraints (``constraints/vbw_top_func.sdc``).

The first synthesis of the top's own logic gave the counts below. They are
2.6 times the plan's estimate of 12,000 cells. The flops alone come close to
it, mostly the two-entry merge buffers of the four spine nodes (276 bits an
entry) and the L2 write-port store.

================================ ============
Figure                           Value
================================ ============
Cells                            31,111
Flops, all swapped to SDFH       11,211
Clock gates (ICGx1)              65
Cells by Vt (LVT / RVT / SLVT)   11,452 / 16,962 / 2,689
Cell area with scan flops        5,564.4 um2
================================ ============

2 Floorplan
===========

The floorplan script derives the outline from the slice LEF (196.128 x
185.760 um). Four slices a row with 10 um margins set the width, and the 2:1
outline then leaves a spine of 26.19 um at a 10.368 um channel. The grown cell
area (1.25 times the synthesized area at 35% density) needs 26.49 um, so the
script widened the channel by one grid step.

.. code-block:: text

   floorplan: channel 10.368 um, die 836.352 x 418.176 um, spine 26.190 um (2:1), 26.525 um needed for cells
   floorplan: channel 10.800 um, die 837.648 x 418.824 um, spine 27.000 um (2:1), 26.487 um needed for cells
   floorplan: 890 spine nets need 42.846 um at 60% of the M4 and M6 tracks
   floorplan: warning, the spine is 15.846 um short for its buses

The buses are the real limit. On an earlier placement with a 39 um spine,
890 nets crossed the busiest vertical cut of the spine, and the M4 and M6
tracks of a 27 um spine number about 985. The east edge of the spine also
holds only 453 pins at the default two-track spacing, against 586 L2 port
pins, so the pins now take every track. A wider and lower slice raises the
spine by about 2 um per um of width over height, and a slice some 18 um wider
than it is tall would give the 43 um that the buses need.

A global routing pass outside the flow, on the placed database with a layer
adjustment of 0.25 and two congestion iterations, ended congested. The
vertical layers overflow most, where the slices' pins drop into the spine,
and M7 over the slices is almost unused.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2070628        390893           18.88%             6 /  0 / 4152
   M3             2444942        258582           10.58%             0 /  3 / 8849
   M4             1848815        457059           24.72%             5 /  0 / 2370
   M5             1789890        140683            7.86%             2 /  1 / 2500
   M6             1164076        289233           24.85%             2 /  0 / 309
   M7             1159197         11395            0.98%             0 /  1 /  1
   Total         10477548       1547845           14.77%            15 /  5 / 18181

3 Placed timing
===============

Every setup miss of more than 20 ps is a slice scan input in the functional
mode. The scan pins stand on the west edge, about 750 um from slices 3 and 7,
and their 470 ps input budget leaves too little for that wire.

.. code-block:: text

   Startpoint: scan_in[12] (input port clocked by clk_core)
   Endpoint: g_slice[3].u_slice
     470.0  470.0 v input external delay
     ... 1 wire buffer and 5 placement buffers ...
    1006.2        v g_slice[3].u_slice/scan_in[0] (vbw_slice)
     -76.4  836.6   library setup time
                   -169.6   slack (VIOLATED)

The top's own chains (32 to 35) are stitched by location after global
placement, and the flow gates their port ends with ``scan_en``, so that they
carry no path in the functional mode. The slice ports need the same gate in
the RTL (``scan_in[4*s +: 4] & {4{scan_en}}`` into each slice and the slice's
``scan_out`` ANDed with ``scan_en`` before the port).

The table gives the slack at SS at each step.

============================== ========== ========== ========= ===========
Step                           WNS (ps)   TNS (ps)   Hold (ps) Slew faults
============================== ========== ========== ========= ===========
Global placement               -169.3     -1,257.2   -2.8      11,493
After ``repair_design``        -169.3     -1,257.2   15.5      0
After detailed placement       -169.6     -1,243.0   15.1      253
============================== ========== ========== ========= ===========

Without the slice scan ports, the worst paths are these. The RTL can shorten
the first two.

=========== ===== ========== =====================================================================
Slack (ps)  Cells Delay (ps) Start and end
=========== ===== ========== =====================================================================
-17.5       8     431.8      ``rast_valid`` to ``u_rast_in.count[1]``, after the 470 ps input budget
-10.6       8     419.4      ``rast_valid`` to ``rast_ready_reg``
-11.3       7     529.6      ``g_node[0].u_node.slice_rst_n`` to ``g_slice[0].u_slice/rst_n``
-8.3        7     526.6      ``g_node[0].u_node.slice_rst_n`` to ``g_slice[4].u_slice/rst_n``
+71.3       14    744.5      ``g_node[2].u_node.u_fill_req_merge.g_west.u_west_buffer.count[0]``
                             to ``g_node[3].u_node.u_fill_req_merge.g_west.u_west_buffer.g_entry[1].data[3]``
+76.0       13    742.4      ``g_node[2].u_node.u_evict_merge.u_north_buffer.count[0]``
                             to ``g_node[3].u_node.u_evict_merge.g_west.u_west_buffer.g_entry[1].data[72]``
=========== ===== ========== =====================================================================

The reset paths end at the slice's ``rst_n``, whose setup in the slice view
is 320 ps because the slice does not register it at its edge. The slice
view also gives its clock pin a clock-tree path of 1,522 ps, so each slice
output arrives 1.2 ns before the clock edge at the top, and every path from a
slice is timed far too early in this run.

The stages took the times below on 4 threads.

=========================================== ==========
Stage                                       Time
=========================================== ==========
Synthesis (Yosys)                           31 s
Floorplan, scan swap, taps and pins         17 s
Power grid and its connectivity check       1 min 49 s
Global placement and stitching              4 min 36 s
Repair                                      51 s
Detailed placement                          46 s
=========================================== ==========

4 Layout
========

The picture shows the placed top without its power grid: the slices in two
rows, the spine's flops (red) and other cells (green), and the pins.

.. image:: top_place_01.png

5 Not checked
=============

No clock tree was built, so hold (15.1 ps) is with ideal clocks. The global
routing pass above was a probe with two congestion iterations, not a flow
stage, and no detailed routing was run. The early sign-off run on the placed database judged constraints and
taps only (SIGNOFF PARTIAL, nothing failing). Paths from the slices rest on a
view with the clock-tree path above and are estimates only.
