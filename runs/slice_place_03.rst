..
   ---------------------------------------------------------------------------
   slice_place_03.rst : slice placement with a registered reset and wider outline
   ---------------------------------------------------------------------------

==================================================
slice_place_03: Registered Reset and Wider Outline
==================================================

1 Changes
=========

Two changes followed slice_place_02 and the first top placement:

* ``rst_n`` passes one edge register in ``vbw_slice`` like every other slice
  input, because every path with the least slack in slice_place_02 started
  at that port (-260 ps before repair).
* The outline is widened until the top's spine reaches its planned 60 um.
  With the 2:1 top, two rows of four slices, 10 um channels and a 10 um
  margin, the spine height is twice the slice's width less its height plus
  5 um. slice_place_02's nearly square slice left a 27 um spine, where a
  global-route probe of the top gave 18,181 overflows. The north row's pin
  channels take up the extra width.

The run was ``make slice-views`` on 8 threads from synthesis, at SS with ideal
clocks, 5% OCV, 10% on the SRAMs and 30 ps setup uncertainty.

2 Results
=========

The table compares the run with slice_place_02.

================================ ================== ==================
Figure                           slice_place_02     slice_place_03
================================ ================== ==================
Cells at synthesis               62,246             69,278
Flops                            10,076             10,401
SLVT share at synthesis          17.0%              19.2%
SLVT share after placement       12.3%              13.9%
Cell area at synthesis           8,515 um2          9,203 um2
Die                              196.128 x 177.120  204.768 x 177.120
Starting utilization             52.2%              51.9%
North-row pin channels           9.9 um             11.665 um
Setup WNS / TNS at placement     +1.2 / 0 ps        +3.2 / 0 ps
Hold WNS at placement            +12.7 ps           +12.6 ps
================================ ================== ==================

The cell count rose with the RTL edits between the two runs, the reset
register among them. The worst path now runs from the slice control state
through 20 cells to the write data of a raw row macro:

.. code-block:: text

   Startpoint: u_ctrl.state[3]$_SDFFE_PN0P_
   Endpoint: u_raw_store.g_macro[5].u_row_sram.u_macro
                                    3.2   slack (MET)

The floorplan and scan check passes (four chains of 2,600 flops, all 10,401
flops scan flops), and ``signoff run --early`` gives SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passing.

3 Not checked
=============

Clock tree, hold with ``scan_en`` free, routing and congestion of the slice
were not run. The slice's timing views carry a trial clock tree's insertion
(437 ps at SS, 284 ps at FF), above the 230 ps that the plan gives a slice.

.. image:: slice_place_03.png
