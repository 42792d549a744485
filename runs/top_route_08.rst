..
   ---------------------------------------------------------------------------
   top_route_08.rst : top on the new grid, routed slice views and ECO stage
   ---------------------------------------------------------------------------

=====================================================
top_route_08: Top on the 10.8 um Mesh and Routed Views
=====================================================

1 Run
=====

The top was rebuilt from its floorplan with the fixes for signoff_top_04's
misses, on the views of the routed slice (slice_route_03, the slice of
signoff_slice_05):

- M8 and M9 straps of 2 um (the LEF's maximum width) every 10.8 um, with
  1 um between rails, and M7 straps every 5.4 um (``flow/vbw_top/settings.tcl``);
- the trunk rule at three times the minimum width on M6 and M7, since four
  times (0.128 um) is an even multiple, which M6.W.3 and M7.W.3 forbid
  (``flow/vbw_top/cts.tcl``);
- the slice's final LEF and Liberty in place of the globally routed views,
  which failed the ``macros`` check.

The stages ran at commit ``651026d`` up to the second repair round, with
``make top-final`` (8 threads to the clock tree, 14 after). The
threshold-voltage ECO stage (``flow/scripts/route_eco.tcl``, new here) and
the finish ran at commit ``4402ed5``.

2 Stages
========

Each stage's figures, from its own reports (flow timing, SS and FF corners
in one session, ps):

============== ============ =========== =========== ================================
Stage          Setup at SS  Hold at FF  Wall time   Notes
============== ============ =========== =========== ================================
4_cts          +21.1        +4.9        11 min      slice pins 441.5 ps late (estimate)
5_1_grt        +29.3        +6.0        13 min      no overflow, 445 hold cells
5_2_route      +14.0        -14.5       30 min      0 faults, 40 slew lines
5_3_repair     -18.2        +3.8        37 min      97 ports buffered, 1,667 hold buffers
5_4_repair     +6.1         +6.7        42 min      5 setup endpoints, 101 hold buffers
5_5_eco        +6.1         +6.7        8 min       7 drivers to SLVT, no routing
6_final        +6.1         +6.7        7 min       fill, SPEF, netlist
============== ============ =========== =========== ================================

The figures of ``5_3_repair`` and ``5_4_repair`` are those each round reads
on the previous result's extracted wires (``5_4_before_timing.txt`` and
``5_5_eco_before_timing.txt``). Both rounds routed every net again with no
router fault.

3 ECO Stage
===========

The second round left no setup miss and five pins over the 320 ps slew
limit at SS, all on the inputs of the south-edge ``ahb_hrdata`` output
buffers:

.. code-block:: text

   output23324/A                         320.00  345.77  -25.77 (VIOLATED)
   output23347/A                         320.00  337.13  -17.13 (VIOLATED)
   output23333/A                         320.00  337.09  -17.09 (VIOLATED)
   output23334/A                         320.00  329.27   -9.27 (VIOLATED)
   output23345/A                         320.00  328.01   -8.01 (VIOLATED)
   place23047/A                          320.00  323.31   -3.31 (VIOLATED)
   output23327/A                         320.00  323.26   -3.26 (VIOLATED)

Each is driven by a BUFx16f repair buffer at y = 146 to 150 um, 145 um of
channel wire from its output buffer at the edge (``net31086``: 33.2 fF of
wire, one load). The wire's resistance sets the slew, so a stronger driver
helps little. The ECO stage swaps a cell on a failing path, or the driver of
an over-limit net, to its SLVT twin, which keeps the footprint, the pins and
every wire. Flops and latches are left alone, since the kit update bans
SLVT sequential cells. It swapped the seven drivers:

.. code-block:: text

   route eco: 7 cells swapped to their SL twins

which cleared two pins and took the worst from 345.8 to 339.0 ps. Five pins
remain (339.0, 330.3, 330.1, 322.5 and 321.2 ps). A repeater in the channel
is the fix, and it needs routing.

4 Results
=========

================================= ================= =================
Figure (flow)                     top_route_07      top_route_08
================================= ================= =================
Setup WNS / TNS at SS             -43.3 / -85.4 ps  +6.1 / 0 ps
Hold at SS / FF                   +12.8 / +3.2 ps   +16.7 / +6.7 ps
Hold at FF, shift mode            +3.2 ps           +6.7 ps
Pins over 320 ps slew (SS)        5 (352.6 ps)      5 (339.0 ps)
Router violations                 0                 0
Top cells by Vt (L / R / SL)      n/a               82.4 / 15.4 / 2.2%
================================= ================= =================

The layout picture is ``top_route_08.png`` (``make build/vbw_top/6_final.png``).

5 Not Checked Here
==================

IR drop, DRC, LVS and the port budgets are judged by sign-off
(signoff_top_05). The flow's timing loads SS and FF in one session, and
sign-off's figures are the ones of record.
