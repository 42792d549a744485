..
   ---------------------------------------------------------------------------
   top_route_03.rst : top tree and routing with the changed scripts
   ---------------------------------------------------------------------------

==============================================
top_route_03: Top Tree and Routing, Second Try
==============================================

1 Run
=====

``make top-route top-final top-views THREADS=8`` reran the top from its
clock tree, on the placement of top_route_02 and the same slice views, at
commit ``83f91bb``. Three changes took effect: the trunk rule doubles width
and spacing on M6 and M7 only, ``global_route.tcl`` reads the constraints
before routing and ends with one more setup and hold round, and the router
stops at pass 20.

The router now knows the clock nets and keeps them to M4 to M7:

.. code-block:: text

   [INFO GRT-0019] Found 1922 clock nets.

2 Results
=========

The figures below compare the two runs stage by stage. The clock arrivals
are read in a fresh session on global-route parasitics at SS.

====================================== ================== ==================
Figure                                 top_route_02       top_route_03
====================================== ================== ==================
Tree: WNS at SS, hold at FF            +10.9, +5.5 ps     -1.8, +4.7 ps
Tree: root to register (estimate)      588.5 ps           665.1 ps
Global route: WNS / TNS at SS          -16.5 / -38.3 ps   -36.2 / -88.1 ps
Global route: hold at SS / FF          +1.4 / -22.8 ps    +19.5 / +6.0 ps
Global route: overflow, hold cells     0, 1,709           0, 2,148
Clock at the slice pins (routed est.)  426.2 to 435.9 ps  568.6 to 587.6 ps
Clock at the latest register           696.2 ps           841.5 ps
Router, first pass                     15,516             13,352
Rectangle-only faults, first pass      216                0
====================================== ================== ==================

The last repair round closed hold. The trunk rule on M6 and M7 removed every
rectangle-only fault from the first pass. The clock, however, reaches the
registers 145 ps later than in top_route_02. Two changes can explain it and
were not separated: the trunk's M4 and M5 segments are now single width, and
the clock nets are now held to M4 and above. Both runs miss the 595 ps limit
on routed wires. The trunk must be held to M6 and M7 by routes of its own,
because the global router has no layer range for single nets.

The three setup misses run from ``l2w_ready`` to the L2 store gates' enables
(-36.2, -27.0 and -24.9 ps). The input's budget is referred to a clock that
arrives 170 ps after the gates' own clock, and hold buffers added for other
endpoints of that input sit on the path.

3 Not Done
==========

The detailed route was stopped in its second pass to leave the machine to
the landing checks. The top has no routed database, GDS or sign-off run.
