..
   ---------------------------------------------------------------------------
   slice_route_01.rst : first routed slice, fill, extraction and GDS
   ---------------------------------------------------------------------------

==============================================
slice_route_01: First Routed Slice
==============================================

1 Run
=====

``make slice-route THREADS=8`` took the clock-tree database of slice_cts_02
through global routing (``flow/scripts/global_route.tcl``) and detailed
routing (``detail_route.tcl``), and ``make slice-final slice-final-views``
added fill, the final netlist, DEF and SPEF (``finish.tcl``), the GDS
(``stream.py``) and the views for the top (``abstract.tcl`` on the SPEF, one
session a corner).

Global routing on M2 to M6 ended with no overflow. Hold was repaired at SS and
FF together, the bulk on placement estimates with 50 ps of setup in hand,
because a hold repair on global-route parasitics reran the router for every
buffer. A trial of the stage on the older tree had needed 9,624 hold cells;
on the tree of slice_cts_02 it needed 432.

.. code-block:: text

   SS  wns_ps       1.1
   SS  hold_ps     12.2
   FF  hold_ps      2.2
   overflow                          0
   cells added from hold           432

Detailed routing converged in six passes, from 21,524 violations after the
first to 0:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21524.
   [INFO DRT-0199]   Number of violations = 3246.
   [INFO DRT-0199]   Number of violations = 2479.
   [INFO DRT-0199]   Number of violations = 115.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:35:24, elapsed time = 01:25:53, memory = 23005.77 (MB), peak = 26230.92 (MB)

The router's memory grew with its progress to a peak of 26.2 GB. A trial at
8 threads on a busier machine reached 16.5 GB at a fifth of its first pass
and was stopped, so a slice route needs the machine's memory mostly to
itself. The M1 and M2 rails' via arrays (2.49 million cuts) make up about a
third of that memory.

A make run after the route rebuilt the global route by mistake, because one
shared script's content had changed for a few minutes while another stage was
tried. Its figures were the same to the last digit, so the detailed route of
the first pass was kept.

2 Results
=========

Final timing is read in the finish stage on the extracted SPEF, at SS and FF
together.

====================================== ===================
Figure                                 slice_route_01
====================================== ===================
Setup WNS / TNS at SS                  -13.9 / -57.9 ps
Hold WNS at SS / FF                    +6.9 / +1.4 ps
Hold WNS, ``scan_en`` free             +1.4 ps
Global-route overflow                  0
Router violations, antenna nets        0, 0
Cell and macro area, utilization       18,807 um2, 54%
SLVT share of cells (fill included)    13.3%
====================================== ===================

The worst setup paths end at raw row macros' data pins
(``fill_rsp_beat_q[3]`` to ``u_raw_store.g_macro[6]``, -13.9 ps) and at an
eviction data flop (-7.0 ps). The final report also lists 68 slew faults,
all on the ``SE`` pins of the cloned clock gates (up to 383.9 ps against
320 ps), whose scan-enable nets were not buffered again after the clones
were placed.

3 Layout
========

.. image:: slice_route_01.png

4 Not Done
==========

No repair after routing was run, so the setup and slew misses above stand in
the routed database. The fakeram macros have no layout in the platform and
stay empty cells in the GDS.
