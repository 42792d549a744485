..
   ---------------------------------------------------------------------------
   slice_place_02.rst : slice placement with a buffered scan enable
   ---------------------------------------------------------------------------

=========================================================
slice_place_02: Slice Placement with Scan Enable Buffered
=========================================================

1 Cause
=======

In slice_place_01 the scan enable port drove all 10,130 of its loads (every SE
pin and the clock gates) on one net. The functional constraints hold
``scan_en`` at 0, and both ``buffer_ports`` and ``repair_design`` leave a net
under case analysis alone. The slice's timing views would then have given the
top level a scan enable pin of several picofarads.

2 Fix
=====

The flow lifts the case analysis on ``scan_en`` around ``buffer_ports`` and
``repair_design`` only, and restores it before timing repair. Synthesis now
also maps adders and comparators with the Kogge-Stone carry network
(``-extra-map`` in the fine stage, where it takes effect). The RTL of the
working tree had changed again (10,400 flops).

3 Result
========

The scan enable now passes one input buffer and a tree of 185 buffers, with
no net over 77 loads. The table compares the two runs at SS with ideal clocks.

============================== ============== ==============
Figure                         slice_place_01 slice_place_02
============================== ============== ==============
Cells at synthesis             62,246         69,363
Cell area at synthesis (um2)   8,514.9        9,230.5
SLVT share, synthesis/placed   17.0% / 12.3%  23.0% / 17.7%
Core (um)                      191.8 x 172.8  191.8 x 181.4
Starting utilization           52.2%          51.8%
WNS after repair_design (ps)   -260.4         -109.6
WNS placed (ps)                -8.3           +1.2
TNS placed (ps)                -23.2          0.0
Hold placed (ps)               12.3           12.7
Scan enable loads on one net   10,130         77
============================== ============== ==============

The paths with the least slack still start at ``rst_n``:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk_core)
   Endpoint: u_tag_pipe.order[21][4]$_SDFFCE_PN0P_
                              1.2   slack (MET)

4 Not checked
=============

The early sign-off run passed its five checks (SIGNOFF PARTIAL). No clock
tree was built and nothing was routed.
