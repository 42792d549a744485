..
   ---------------------------------------------------------------------------
   signoff_top_02.rst : first sign-off run of the routed top, cut off
   ---------------------------------------------------------------------------

=================================================
signoff_top_02: Sign-off of the Routed Top, Partial
=================================================

1 Run
=====

``signoff run signoff/vbw_top.toml -j 7 --record --out build/signoff/vbw_top``
judged the top of top_route_05 with the slice of slice_route_02 (its routed
views, GDS and the sign-off report of signoff_slice_03), from commit
``32d1bf0`` on. It ran beside the slice's sign-off and the project's flat
timing. The session ended before the run did, so there is no verdict; the
checks below had finished.

2 Results
=========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 124 s
   PASS  design       14 of 14 items passed, 145 s
   FAIL  structure    6 of 7 items passed, 161 s
   PASS  bench        16 of 16 items passed, 231 s
   PASS  coverage     7 of 7 items passed, 269 s
   PASS  equiv        6 of 6 items passed, 306 s
   PASS  rtl          6 of 6 items passed, 733 s
   FAIL  gatesim      0 of 24 items passed, 797 s
   PASS  placement    4 of 4 items passed, 1784 s
   PASS  mutants      2 of 2 items passed, 2194 s
   PASS  grid         7 of 7 items passed, 2826 s
   FAIL  lvs          6 of 7 items passed, 4401 s

Three checks failed:

* ``structure``: "54 unread inputs not listed under [[allow]]", the reserved
  raster bits 255:203 and ``ahb_htrans[0]``. They are now listed with their
  reason, and ``--only structure`` passed 7 of 7 on the same top.
* ``gatesim``: "fails from seed3: vbw_evict_packer.sv:271: Assertion failed
  in vbw_tb.dut.u_g_slice[1].u_slice.u_packer" at 2 ns, in every run of the
  synthesized netlist from that start. The slice's reset passes four
  registers that start random, and a one-cycle low pulse from them enabled
  the slice's checks before the real reset. The checks now wait for four
  reset cycles in a row (commit ``0e8d501``), and ``--only
  design,bench,gatesim`` then passed 24 of 24.
* ``lvs``: "1 shorts: VDD to the inside of g_slice[3].u_slice". It stands in
  ``signoff/pending`` and was not traced in this session.

3 Not Checked
=============

The run did not reach a verdict: crossings, macros, routing, power, ir,
drc, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, levels, goals, faults and record were still running or not
started. The project's flat timing at SS stands in for the top's timing
(``check-flat-SS`` in ``signoff/pending``).
