..
   ---------------------------------------------------------------------------
   top_place_02.rst : top placement on the wider slice, scan ports gated
   ---------------------------------------------------------------------------

======================================================
top_place_02: Top Placement on the Wider Slice Outline
======================================================

1 Run
=====

The top level was placed again with ``make top-place THREADS=4``, after three
changes since top_place_01:

- The slice outline went from 196.128 x 185.760 um to 204.768 x 177.120 um,
  which raises the 2:1 spine from 27.000 um to 60.750 um.
- The RTL gates each slice's scan input and scan output with ``scan_en``, so
  the functional mode's case analysis holds them constant.
- The placed timing is now read in a fresh session from the saved database.
  The session that legalizes keeps the wire estimates from before the moves,
  and it read this run 20 ps better than a fresh session.

Timing is at SS with ideal clocks, 5% OCV and 30 ps of setup uncertainty, in
``constraints/vbw_top_func.sdc``. The slices are read as the slice flow's placed
views of 19:19.

.. code-block:: text

   floorplan: channel 10.368 um, die 870.912 x 435.456 um, spine 60.750 um (2:1), 25.499 um needed for cells
   floorplan: slice 204.768 x 177.120 um, cells 5555.9 um2
   floorplan: 890 spine nets need 42.846 um at 60% of the M4 and M6 tracks
   floorplan: 217 spine rows, 60.750 um between the slice rows

2 Results
=========

The table compares the two runs after detailed placement.

============================== ============== ==============
Figure                         top_place_01   top_place_02
============================== ============== ==============
Spine height                   27.000 um      60.750 um
Channel                        10.800 um      10.368 um
clk_core WNS                   -169.6 ps      -18.7 ps
clk_core TNS                   -1,243.0 ps    -138.7 ps
clk_fabric WNS                 +705.6 ps      +751.7 ps
Bounded paths (max delay) WNS  +21.4 ps       -35.2 ps
Hold WNS (ideal clocks)        +15.1 ps       +18.2 ps
Cells                          34,851         36,680
Cell area                      6,295.2 um2    6,521.2 um2
Spine utilization              31.0%          13.1%
Slew faults after legalization 253            98
============================== ============== ==============

The clk_core target of -47 ps is met. The worst paths are RTL paths.

=========== ===== ========== =====================================================================
Slack (ps)  Cells Delay (ps) Start and end
=========== ===== ========== =====================================================================
-18.7       12    815.5      ``g_node[2].u_node.u_evict_merge.g_west.u_west_buffer.count[0]``
                             to ``g_node[3].u_node.u_evict_merge.g_west.u_west_buffer.g_entry[0].data[50]``
-13.4       8     427.8      ``rast_valid`` to ``u_rast_in.count[1]``, after the 470 ps input budget
+0.9        8     410.6      ``rast_valid`` to ``rast_ready_reg``
=========== ===== ========== =====================================================================

The first is a whole spine hop (about 220 um) behind a 12-cell decode of the
west buffer's count into the merge select. The second is the raster link's
ready logic, eight cells after the input budget.

The bounded path that misses is ``rst_core_n`` to ``rast_ready`` (-35.2 ps
against two clk_core periods less the 470 ps output budget). The pin stands at
the southwest corner and ``rast_ready`` at the middle of the north edge. The
port buffers of the north and south edges have no rows near their pins, so
legalization moves them into the spine, up to 190 um away, and the 98 slew
faults are on those port nets. A repair after legalization made it worse in a
trial (clk_core -54.6 ps), because the new buffers were moved the same way.

3 Layout
========

.. image:: top_place_02.png

4 Not checked
=============

No clock tree was built at the top, and nothing was routed. The slice view
of 19:19 comes from a slice with its clock tree (a clock-tree path of 294 to
437 ps), while the top's own flops have ideal clocks, so the paths to and from
the slices are estimates until the top's tree is balanced to the slices'. The
early sign-off run on the placed database judged constraints and taps only
(SIGNOFF PARTIAL, nothing failing).
