..
   ---------------------------------------------------------------------------
   slice_cts_02.rst : slice clock tree with gates cloned by location
   ---------------------------------------------------------------------------

==============================================
slice_cts_02: Slice Clock Tree by Gate Clones
==============================================

1 Cause
=======

slice_cts_01 ended 141 ps over the plan's 230 ps slice budget. The tree
builder padded every branch to the level of the two encoder gates, whose 320
and 376 flops spread across the slice, and several bank gates stood up to
100 um from their flops (the ``g_group[1]`` bank gates at x = 46 um, their
flops centred at x = 147 um). The latencies of that run also counted the 35
to 44 ps that the SDC's driving cell adds at the ``clk`` port. The figures
below are taken from the pin, as the hand-off views are written.

2 Change
========

``flow/scripts/cts.tcl`` was reworked:

* Each of the 55 clock gates is cloned per group of at most 24 flops within
  16 um, and each clone stands at the centre of its group. The 741 gates drive
  a median of 13 flops. The clones share clock, enable and scan enable with
  the original, and the nets behind them get no tree of their own.
* The enable nets, now spread over several clones, are repaired with
  ``repair_design`` before the tree (they read -785 ps without it).
* Tree buffers, clone gates (``ICGx5`` SLVT) and SRAM buffers are SLVT, and
  leaves are ``BUFx12f`` driving at most 12 gates.
* Each SRAM gets its own buffer, balanced like a gate. An SRAM clocked more
  than 15 ps after the mean flop is then fed from the net above its leaf.
* Hold is repaired at SS and FF in one session (``flow/scripts/corners.tcl``),
  and a short setup repair follows legalization.

``make slice-cts THREADS=8`` ran from the slice's synthesis, because the
slice bench's run list changed in ``designs/vbw_slice.json``. Synthesis and
placement gave the figures of slice_place_03 again (WNS +3.2 ps, hold
+12.6 ps). The stage reported:

.. code-block:: text

   step                          cells   area_um2
   gate clones, enables            803      248.4
   clock tree                      316       67.9
   hold repair                    2594      189.1
   hold buffer share                         1.89%
   flop late max ps              210.4
   flop late mean ps             182.2
   flop late min ps              160.9
   SRAM late max ps              201.5

3 Results
=========

Latencies are rising-edge arrivals at SS with 5% OCV, from the ``clk`` pin.

====================================== ================== ================== ============
Figure                                 slice_cts_01       slice_cts_02       Budget
====================================== ================== ================== ============
Flop latency, latest                   335.9 ps           210.4 ps           230 ps
Flop latency, earliest                 235.5 ps           160.9 ps
Flop latency spread                    100.4 ps           49.6 ps            70 ps
SRAM latency                           316.6 to 405.1 ps  170.2 to 201.5 ps  230 ps
Setup WNS / TNS at SS                  +0.8 / 0 ps        +7.3 / 0 ps
Hold WNS at SS / FF                    +1.1 / not run     +11.8 / +3.4 ps
Hold WNS with ``scan_en`` free         +1.1 ps            +3.4 ps
Hold buffers                           1.72%              1.89%              under 10%
SLVT share of cells                    13.9%              14.6%              32%
Standard-cell area                     10,137.0 um2       9,994.7 um2
====================================== ================== ================== ============

The slice_cts_01 figures were measured again from the pin on its database,
so they are lower than its record, which included the port.

The views written from this database (``write_timing_model``, SS, no driving
cell) carry a clock tree path of 145.0 ps (min) to 202.8 ps (max).

4 Not Checked
=============

All figures use placement parasitics, and SRAM timing rests on their
typical-only models, so they are estimates until the routed slice is
extracted. ``report_clock_skew`` reads 146 ps between two flops that share
no path, which this record does not use. Whether sign-off's equivalence
check proves the cloned gates is decided only by the full run.
