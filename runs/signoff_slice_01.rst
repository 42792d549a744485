..
   ---------------------------------------------------------------------------
   signoff_slice_01.rst : first full sign-off run of the routed slice
   ---------------------------------------------------------------------------

==============================================
signoff_slice_01: First Full Slice Sign-off
==============================================

1 Run
=====

``signoff run signoff/vbw_slice.toml -j 6 --out build/signoff/vbw_slice``
judged the routed slice of slice_route_01 (``6_final.odb``, ``6_final.gds``
and the synthesized netlist) in both modes at SS, TT and FF. It took 67
minutes beside the top's detailed route. The verdict:

.. code-block:: text

   SIGNOFF FAIL vbw_slice (not signed off): 23 passed; failed: gatesim, slack,
   clocks, electrical, record; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults

Equivalence (with the 741 cloned clock gates), LVS, DRC (0 violations on 76
of the die's 378 windows, 25,904 markers of 12 rules that stock blocks break
too), routing, grid, power, IR drop, coverage, mutants and the RTL checks all
passed.

2 Figures
=========

The figures below are sign-off's own, from ``report.json``.

================================== ============================ ========
Figure                             signoff_slice_01             Limit
================================== ============================ ========
Setup slack, func SS / TT / FF     -13.9 / +105.7 / +147.3 ps   0
Hold slack, func SS / TT / FF      +8.6 / +8.4 / +2.2 ps        0
Clock latency (SS)                 198.0 ps
Clock skew                         49.7 ps
Clock pin slew (TT)                69.8 ps                      60 ps
Port skew                          18.7 ps
Power, workload at SS              54.3 mW (42.9 mW SRAMs)
Static IR drop                     0.645% (4.06 mV)             1.0%
Router violations, DRC             0, 0
Line and branch coverage           100%, 100%
Mutants caught, all / control      93.3%, 95.0%
================================== ============================ ========

3 Misses
========

Each stands in ``signoff/pending`` with its figure.

* ``gatesim``: every run failed from a random start on an assertion of
  ``vbw_rast_in``, which ran while the synchronized reset still held an
  arbitrary 1. The checks now wait for a reset to have acted. A rebuild from
  that run's own command with the corrected RTL passed ``+test=workload``
  from seeds 1 to 3; the check itself has not been run again.
* ``slack``: -13.9 ps at SS on 11 endpoints, from the fill beat counter and
  the control state to raw row write data.
* ``electrical``: 50 to 65 ``SE`` pins of cloned clock gates over the 320 ps
  slew limit (worst 383.9 ps at FF). The scan-enable nets were repaired
  before the clones were spread over the slice.
* ``clocks``: 25 flop clock pins at 69.8 ps of slew at TT against 60 ps.
* ``record``: ``runs/signoff.csv`` has no row for the slice yet.

The repair stage after routing (``make slice-repair``) addresses the first
three and was started once. Its routing pass grew like the first route (14 GB
at a tenth) while the top was routing, and was stopped.
