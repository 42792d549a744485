..
   ---------------------------------------------------------------------------
   handoff_sdc_02.rst : hand-off views of the routed frozen levels
   ---------------------------------------------------------------------------

==================================================
handoff_sdc_02: Hand-off of the Routed Frozen Levels
==================================================

1 Run
=====

``make handoff-slice handoff-top THREADS=4`` ran on the routed databases of
make_signoff_06 (the mended slice of slice_route_05 and the top laid out on
its views), beside the top's sign-off, from 06:49 to 07:10 on 2026-12-25.
It wrote the GDS, LEF, Liberty, netlist, SPEF, pin order and the twelve
SDC files of each level, one per mode and corner with plain port delays,
and checked each SDC in a fresh ``sta`` session that reads the hand-off
folder alone. handoff_sdc_01 had run the writer only on the slice's tree
database and on the top's floorplan.

2 Results
=========

Each writer session took 1.0 to 1.4 minutes at either level, and each check
session about 20 to 30 seconds, so the top's six SDC files and their checks
took about 10 minutes:

.. code-block:: text

   handoff_sdc_check pass vbw_slice_func_ss.sdc: 1540 slacks compared, 0 differ, largest gap 0.0010 ps (within 0.01)
   handoff_sdc_check pass vbw_slice_shift_ff.sdc: 1540 slacks compared, 0 differ, largest gap 0.0010 ps (within 0.01)
   handoff_sdc_check pass vbw_top_func_ss.sdc: 2292 slacks compared, 0 differ, largest gap 0.0010 ps (within 0.01)
   handoff_sdc_check pass vbw_top_shift_tt.sdc: 2292 slacks compared, 0 differ, largest gap 0.0020 ps (within 0.01)

All twelve checks passed. On the routed top the ``shift`` files agree
within 0.002 ps, where the floorplan of handoff_sdc_01 differed by up to
0.059 ps on the then unbuffered ``scan_en`` net. The written files source
nothing and hold 2,000 port delays at the top and 1,540 at the slice, each
counted from the ideal edge with the reference arrival named in the file's
header (at SS, 591.4 ps late and 512.9 ps early for ``clk_core`` at the
top).

3 Not run
=========

The ECO levels' hand-off (``make handoff-slice-eco handoff-top-eco``) was
not run, since neither ECO database was rebuilt in make_signoff_06. The
hand-off views are built files and are not committed.
