..
   ---------------------------------------------------------------------------
   signoff_top_05.rst : sign-off run of top_route_08, cut off
   ---------------------------------------------------------------------------

===================================================
signoff_top_05: Sign-off of top_route_08 (Cut Off)
===================================================

1 Run
=====

``signoff run signoff/vbw_top.toml -j 8 --out build/signoff/vbw_top``
judged the top of top_route_08 (``6_final`` from the ``5_5_eco`` stage) with
the slice of slice_route_03, from commit ``4402ed5``. It started at 06:09 on
2026-12-22. The build machine was shut down about two and a half hours
into the run, before a verdict; its reports and logs were lost with the
machine's build folder. The figures below are those that the run had printed
by then and that were written down during the session; they cannot be read
again.

2 Checks that had ended
=======================

.. code-block:: text

   PASS  lock, size, design, structure, bench, coverage, equiv, crossings,
         rtl, gatesim, placement, mutants (survivors 29, 100 and 103)
   FAIL  lvs    gds/wires: 9 wires, vias or pins of the database are missing
                from the GDS, all on M2, among them at (368.214, 193.203),
                (357.954, 202.077), (549.474, 206.397), (792.876, 208.323)
                and (717.054, 214.497)

The checks drc, ir, slack, electrical, clocks, power, macros, levels,
goals and record had not ended. The fixes for signoff_top_04's ``macros``,
``ir`` and ``drc`` misses (routed slice views, the 10.8 um mesh, the
three-width trunk rule) are therefore not yet judged by sign-off.

3 The LVS miss
==============

signoff_top_04 passed ``lvs`` on the top of top_route_07, streamed by the
same ``flow/scripts/stream.py``. What changed between the two layouts is the
routing of top_route_08, its two repair rounds and the ``5_5_eco`` stage,
which swaps 7 drivers to their SLVT twins on the routed database without
rerouting. The cause of the nine missing M2 shapes was not found before the
machine went down: the DEF, the GDS and the sign-off's shape table were lost
with it. The next build of the top is streamed again, and the DEF's wires at
these points are compared with the GDS (by layer and net) before a sign-off
run is started.
