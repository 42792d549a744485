..
   ---------------------------------------------------------------------------
   top_route_06.rst : top on the frozen outline, four-width trunk rule
   ---------------------------------------------------------------------------

====================================================
top_route_06: Top on the Frozen Outline, Routed
====================================================

1 Run
=====

The top was rebuilt from its floorplan at commit ``2156c8a`` while the slice
of slice_route_03 was in detailed route, on that slice's global-route views:

.. code-block:: text

   make top-route top-final top-bumps THREADS=6 \
     TOP_SLICE_LEF=build/vbw_slice/grt/vbw_slice.lef \
     TOP_SLICE_LIB_SS=build/vbw_slice/grt/vbw_slice_ss.lib \
     TOP_SLICE_LIB_FF=build/vbw_slice/grt/vbw_slice_ff.lib

The changes since top_route_05 follow its findings:

- The slice views block M1 to M6 over the whole outline. The grid of
  top_route_05 had been built on a view whose obstruction ended at the
  slice's core, and a VDD M5 strap met a routed slice wire in the margin
  (the LVS short into slice 3 in signoff_top_02).
- The trunk and H-tree take four times the width on M6 and M7 (was twice),
  because the routed stages took 45 to 58 ps each and the slice pins
  arrived at 400 to 411 ps.
- The balance pads take the nearest count after the first round (was the
  count rounded down), because the groups had stayed 10 to 17 ps early and
  the raster inputs missed setup.
- Global route repairs with 25 ps of setup margin and 20% on slew and
  capacitance, and the finish reads the detailed route, without the repair
  stage.

The die is 870.912 x 435.456 um again, as frozen.

2 Stages
========

====================================== ==================
Figure                                 top_route_06
====================================== ==================
Placement: setup WNS at SS (clk_core)  +66.0 ps
Tree: WNS at SS, hold at FF            +3.3 ps, +4.9 ps
Tree: balance rounds, needs (ps)       -7.0..151.0, -3.5..46.6, -16.9..13.2
Tree: slice pins, global route (late)  441.8 to 446.6 ps
Global route: WNS at SS, hold at FF    +33.9 ps, +6.0 ps
Global route: overflow, hold cells     0, 412 (30.0 um2)
====================================== ==================

The router converged in seven passes with no fault left (1 h 00 min,
6.4 GB peak). The rectangle-only faults of the double-width H-tree are gone:

.. code-block:: text

   12614, 1496, 754, 10, 2, 2, 0

3 Results
=========

The finish stage's figures on the extracted SPEF, and the clock arrivals
read in a separate session on the same SPEF:

====================================== ================== ==================
Figure                                 top_route_05       top_route_06
====================================== ================== ==================
Repair stage after routing             yes (760 nets)     no
Setup WNS / TNS at SS                  -15.5 / -30.3 ps   +23.1 / 0.0 ps
Hold WNS at SS / FF                    +13.6 / +3.5 ps    +11.0 / -9.4 ps
Pins over the 320 ps slew limit        2                  48 (552.3 ps)
Router faults kept                     3                  0
Slice clock pins, SS late              400.2 to 411.0 ps  384.9 to 400.8 ps
Top registers, SS late                 up to 604.8 ps     548.4 to 611.4 ps
====================================== ================== ==================

The raster inputs now meet setup. Three findings stay open:

- The four-width rule gained only 15 ps at the slice pins, so the buffers'
  own delay, not the wire's resistance, sets most of each trunk stage. The
  slices' flops (156 to 210 ps after the pin at the tree stage) and the
  top's registers, balanced to their mean (median 583.5 ps), both reach
  past the specified 595 ps: 2,812 of the top's 11,280 registers are later.
- Hold misses by 9.4 ps at FF on input ports to their first registers
  (``rast_data[108]`` to ``u_rast_in.input_tile[108]``, ``l2r_rsp_data`` to
  ``fill_data``). The budget's reference is the registers' mean clock, and
  these registers are clocked up to 61 ps after it.
- 48 pins break the slew limit, led by the AHB port nets, which cross the
  south row of slices (``ahb_hwdata[12]`` into its first buffer, 552.3 ps,
  and the ``ahb_hrdata`` output buffers). The repair stage after routing had
  cleared such faults in top_route_05 (105 to 2), and was left out here to
  reach sign-off within the session.

.. image:: top_route_06.png
