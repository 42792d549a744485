..
   ---------------------------------------------------------------------------
   signoff_slice_05.rst : sign-off run of the slice, verdict PASS
   ---------------------------------------------------------------------------

==============================================
signoff_slice_05: Sign-off of the Slice, PASS
==============================================

1 Run
=====

``make signoff-slice SIGNOFF_JOBS=7`` (``signoff run signoff/vbw_slice.toml
-j 7 --out build/signoff/vbw_slice``) judged the same slice as
signoff_slice_04 (slice_route_03, frozen outline), in both modes at SS, TT
and FF, from commit ``ac3060a``, in which ``runs/signoff.csv`` holds the
figures of signoff_slice_04. It took 61 minutes (3,642 s) beside the top's
repair stage.

2 Verdict
=========

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 570 s
   PASS  electrical   13 of 13 items passed, 656 s
   PASS  slack        36 of 36 items passed, 672 s
   PASS  clocks       10 of 10 items passed, 2065 s
   PASS  macros       15 of 15 items passed, 2192 s
   PASS  power        3 of 3 items passed, 2254 s
   PASS  ir           2 of 2 items passed, 2850 s
   PASS  routing      6 of 6 items passed, 2940 s
   PASS  gatesim      24 of 24 items passed, 3284 s
   PASS  drc          3 of 3 items passed, 3432 s
   PASS  mutants      2 of 2 items passed, 3571 s
   PASS  rtl          6 of 6 items passed, 3642 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vbw_slice: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, goals, faults

The figures equal those of signoff_slice_04 (``record`` 20 of 20): setup
+2.47 ps at SS, hold +1.72 ps at FF (estimates), 71,172 cells at synthesis,
10,383 um2 of cells, 54.7 mW (estimate), IR drop 0.647%.

Notes of the tool that bound what was judged: the three SRAM views are
typical only, so paths through them and their power are estimates; the
DRC deck ran on 76 of the die's 378 windows; activity comes from a run
without cell delays; LVS traced metal and vias to the cells' pins, since
the kit has no LVS deck.

The top's ``levels`` check reads this run's ``report.json`` and the slice
GDS it judged (``build/vbw_slice/6_final.gds``).
