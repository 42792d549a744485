..
   ---------------------------------------------------------------------------
   top_place_03.rst : rows in the margins and channels of the top
   ---------------------------------------------------------------------------

==============================================
top_place_03: Rows in the Top's Margins
==============================================

1 Cause
=======

In top_place_02 the core was the slice field, and every row outside the
spine was removed. The port buffers of the north and south edges and the
repeaters of the long reset and ready nets had no row near their pins, so
legalization moved them into the spine, up to 190 um away. That run left 98
slew faults on port nets and missed the ``rst_core_n`` to ``rast_ready``
bound by 35.2 ps. The plan's clock trunk also needs sites in the west margin.

2 Change
========

``flow/vbw_top/floorplan.tcl`` now sets the core 2.16 um inside the die edge
and cuts the rows around the slices with ``cut_rows`` (1.08 um halo, rows
shorter than 5 um dropped), so rows remain in the 10 um margin ring and in the
10.368 um channels. Global placement still keeps the top's logic in the
spine, because placement blockages cover the slice rows over the full width.
The placement stage lifts those blockages before ``buffer_ports`` and
``repair_design``, so buffers and repeaters legalize next to their pins.
``pins.tcl`` takes the spine's extent from the slice outlines instead of the
rows. The slice views are those of 19:19, as in top_place_02.

3 Results
=========

Figures after detailed placement, at SS with ideal clocks, read in a fresh
session (``make top-place THREADS=4``).

============================== ============== ==============
Figure                         top_place_02   top_place_03
============================== ============== ==============
clk_core WNS                   -18.7 ps       -35.0 ps
clk_core TNS                   -138.7 ps      -210.1 ps
Bounded paths (max delay) WNS  -35.2 ps       +20.5 ps
Hold WNS (ideal clocks)        +18.2 ps       +10.8 ps
Slew faults after legalization 98             2
Cells                          36,680         36,614
Cell area                      6,521.2 um2    6,506.8 um2
============================== ============== ==============

The reset bound and the port-net slew are met. The two setup misses are RTL
paths that this change did not touch:

.. code-block:: text

   slack_ps cells  delay_ps  startpoint -> endpoint
   -35.0    8      449.2     rast_valid -> u_rast_in.count[1]$_SDFF_PN0_/D
   -28.5    15     831.3     g_node[2].u_node.u_evict_merge.g_west.u_west_buffer.count[0]$_SDFF_PN0_/QN -> g_node[3]...g_entry[0].data[2]$_DFF_P_/D
   -22.2    8      432.6     rast_valid -> rast_ready_reg$_SDFF_PN0_/D

The raster path spends 183 ps in two wire buffers between the north pin and
the spine, then six gates of count logic after the 470 ps input budget. The
merge path decodes the west buffer's count into a select that fans out to 276
bits, then crosses a spine hop. Both call for RTL changes: an input register
on the raster link, and a merge select taken from flops.

4 Layout
========

.. image:: top_place_03.png

5 Not Checked
=============

No clock tree was built at the top and nothing was routed. The slice views
carry the trial clock tree of slice_place_03.
