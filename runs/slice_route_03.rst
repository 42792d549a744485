..
   ---------------------------------------------------------------------------
   slice_route_03.rst : slice on the frozen outline, routed without repair
   ---------------------------------------------------------------------------

=====================================================
slice_route_03: Slice on the Frozen Outline, Routed
=====================================================

1 Run
=====

``make slice-grt-views slice-route THREADS=8`` rebuilt the slice from
synthesis at commit ``111479e``, and ``make slice-final slice-final-views``
finished it from the detailed route. Two changes separate it from
slice_route_02:

- The outline is held at the frozen 204.768 x 177.120 um in the settings
  (``frozen_core_size``). The starting utilization on it is 52.4%.
- Global route repairs with margins for the detailed route: 30 ps of setup,
  20% on slew and capacitance, and 12 ps of hold. slice_route_02 had read
  56 ps of setup worse once routed than at global route, sign-off read its
  input hold 6 to 9 ps worse than the flow, and its long scan-enable nets
  broke the slew limit once routed.

The top's stages ran on the same machine at 6 threads from the slice's
global route on (top_route_06).

2 Stages
========

The figures up to global route are the stage reports, with placement
estimates up to the tree and global-route parasitics after it.

====================================== ==================
Figure                                 slice_route_03
====================================== ==================
Cells at synthesis (SLVT)              71,172 (14,766)
Placement: WNS at SS, hold             +7.2 ps, +12.5 ps
Tree: WNS at SS, hold at FF            +5.2 ps, +0.4 ps
Tree: flops from the clock pin (late)  156.2 to 209.5 ps (mean 181.8)
Tree: SRAMs from the clock pin (late)  174.7 to 207.6 ps
Global route: WNS at SS before repair  -49.4 ps (TNS -3,762.3 ps)
Global route: WNS at SS after repair   +30.2 ps
Global route: hold at SS / FF          +16.6 / +12.0 ps
Global route: overflow, hold cells     0, 3,575 (260.6 um2)
====================================== ==================

The router converged in eight passes (1 h 22 min, 27.0 GB peak):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19936.
   [INFO DRT-0199]   Number of violations = 3194.
   [INFO DRT-0199]   Number of violations = 2192.
   [INFO DRT-0199]   Number of violations = 93.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

3 Results
=========

The finish stage's figures on the extracted SPEF:

====================================== ================== ==================
Figure                                 slice_route_02     slice_route_03
====================================== ================== ==================
Repair stage after routing             yes (213 nets)     no
Setup WNS / TNS at SS                  -8.0 / -90.5 ps    +2.5 / 0.0 ps
Hold WNS at SS / FF                    +5.3 / +2.2 ps     +8.4 / +3.3 ps
Pins over the slew or cap limit        78                 0
Cell and macro area, utilization       18,858 um2, 54%    19,235 um2, 56%
Die (um)                               205.200 x 177.120  204.768 x 177.120
====================================== ================== ==================

Setup lost 27.7 ps between global and detailed route, against 56 ps in
slice_route_02, and the margin covered it. The worst setup path runs from
``raw_engine_active`` to the raw row macro ``u_raw_store.g_macro[5]``. The
worst hold path at FF ends at record A's write data. The repair stage after
routing was not needed, so the finish stage now reads the detailed route
by default (``SLICE_FINAL_SOURCE``), and ``make slice-repair`` stays for an
ECO round.

The views were written from the routed database, one session a corner. They
block M1 to M6 over the whole outline (commit ``2156c8a``), so the global
route views that the top was built on carry the same outline, pins and
obstructions as the final ones. Sign-off is recorded in signoff_slice_04.

.. image:: slice_route_03.png
