..
   ---------------------------------------------------------------------------
   slice_route_04.rst : slice of the mended RTL, routed without repair
   ---------------------------------------------------------------------------

=====================================================
slice_route_04: Slice of the Mended RTL, Routed
=====================================================

1 Run
=====

``make slice-final slice-final-views THREADS=8`` rebuilt the slice from
synthesis at commit ``658ad3b``, which holds the hazard mend of function_02
(forwarding from the youngest in-flight tile of the same address, with the
record-write bypass into the read registers). The flow and its settings are
those of release 1.0. The run started in a clean clone with an empty build
folder, beside the top's trial (top_route_10) at 7 and 8 threads and, for
35 minutes of the route, the CI run, on a machine of 15 cores at 2.0 GHz.

2 Stages
========

The figures up to global route are the stage reports, with placement
estimates up to the tree and global-route parasitics after it. The last
column repeats slice_route_03, the slice of release 1.0.

====================================== ================== ==================
Figure                                 slice_route_04     slice_route_03
====================================== ================== ==================
Cells at synthesis (SLVT)              70,459             71,172 (14,766)
Placement: WNS at SS, hold             +35.2 ps, +12.6 ps +7.2 ps, +12.5 ps
Tree: WNS at SS, hold at FF            +3.5 ps, -13.3 ps  +5.2 ps, +0.4 ps
Tree: flops from the clock pin (late)  160.7 to 206.1 ps  156.2 to 209.5 ps
Tree: SRAMs from the clock pin (late)  183.2 to 193.3 ps  174.7 to 207.6 ps
Global route: WNS at SS after repair   +32.5 ps           +30.2 ps
Global route: hold at SS / FF          +27.4 / +12.0 ps   +16.6 / +12.0 ps
Global route: overflow, hold cells     0, 4,378 (319.2    0, 3,575 (260.6
                                       um2)               um2)
====================================== ================== ==================

The router converged in five passes (1 h 45 min, 26.7 GB peak):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20901.
   [INFO DRT-0199]   Number of violations = 3215.
   [INFO DRT-0199]   Number of violations = 2261.
   [INFO DRT-0199]   Number of violations = 149.
   [INFO DRT-0199]   Number of violations = 0.

3 Results
=========

The finish stage's figures on the extracted SPEF:

====================================== ================== ==================
Figure                                 slice_route_04     slice_route_03
====================================== ================== ==================
Setup WNS / TNS at SS (estimate)       -6.8 / -38.2 ps    +2.5 / 0.0 ps
Hold WNS at SS / FF (estimate)         +22.5 / +4.1 ps    +8.4 / +3.3 ps
Cell and macro area, utilization       19,147 um2, 55%    19,235 um2, 56%
Router violations, antenna nets        0, 0               0, 0
====================================== ================== ==================

Setup lost 39.3 ps between global and detailed route, against 27.7 ps in
slice_route_03, so the 30 ps margin of the global route's repair no longer
covers it. The failing paths start at the encoder's ``encoder_forward``
register and end at the record write register (``u_encoder.write_a``):

.. code-block:: text

   215.4 ^ encoder_forward$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
   718.9 ^ _083939_/Y (NOR2x2_ASAP7_75t_SL)
   805.0 ^ place9250/Y (BUFx2_ASAP7_75t_L)            fanout 10
   888.6 ^ place9249/Y (BUFx10_ASAP7_75t_L)           fanout 80
  1056.0 ^ _084553_/Y (AO21x1_ASAP7_75t_R)            167.4 ps
  1080.4 ^ u_encoder.write_a[73]$_DFF_P_/D             slack -6.8

About 500 ps of logic decides the select of the write register's record
source, which then drives 80 loads through one buffer over the width of the
encoder, and the last of its wires adds 167 ps to one AO21. The repair stage
after routing (``make slice-repair``, read by the finish with
``SLICE_FINAL_SOURCE=5_3_repair``) is meant to rebuffer such a net on the
extracted wires, but it routes the slice again (about 1 h 45 min on this
machine). Duplicating the select per record field in the RTL would take the
net off the path altogether.

The repair stage was started at the end of the session and did not finish.
Its report read the same -6.8 ps before repair (``5_3_before_timing.txt``),
but its ``repair_timing -setup -setup_margin 5`` answered "[INFO RSZ-0098] No
setup violations found" after repairing 7 slew nets, and it then began to
route the whole slice again (4,403 violations at 30% of the first pass). The
cause was not traced. The stage reads the extracted SPEF again after an
estimate on placement for the new nets, and the timer may still be using the
placement estimate, on which this path passes (+35.2 ps at placement). This
needs a look before the repair stage is counted on to close the slice.

The views were written, one session a corner, but not committed: the
committed views in ``views/vbw_slice`` are still those of release 1.0 until
the mended slice closes. A partial sign-off of this database ran beside the
record (section 4).

.. image:: slice_route_04.png

4 Partial sign-off
==================

``signoff run signoff/vbw_slice.toml --only equiv,crossings,slack,clocks,
electrical,sdc,constrained,exceptions,lvs,drc,routing,antenna,placement,macros,
grid,parasitics,corners -j 6`` on this database (32 min):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 111 s
   PASS  crossings    2 of 2 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  grid         7 of 7 items passed, 162 s
   PASS  lvs          7 of 7 items passed, 391 s
   PASS  electrical   13 of 13 items passed, 556 s
   PASS  parasitics   3 of 3 items passed, 556 s
   PASS  corners      11 of 11 items passed, 559 s
   FAIL  slack        29 of 36 items passed, 559 s
         fail setup/func/SS: -0.006758 ns (at least 0), encoder_forward$_DFF_P_/QN to u_encoder.write_a[73]$_DFF_P_/D; 11 of 22614 endpoints miss, by 0.03825 ns in all
         fail hold/func/FF: -0.004957 ns (at least 0), fill_rsp_data[185] to fill_rsp_data_q[185]$_DFF_P_/D; 2 of 22614 endpoints miss, by 0.004982 ns in all
   PASS  macros       15 of 15 items passed, 1320 s
   PASS  clocks       10 of 10 items passed, 1332 s
   PASS  sdc          20 of 20 items passed, 1333 s
   PASS  routing      6 of 6 items passed, 1456 s
   PASS  drc          3 of 3 items passed, 1915 s

Hold also misses by 2.0 to 2.2 ps at SS and TT on the same input, in both
modes. Both misses stand in ``signoff/pending`` under ``vbw_slice:slack``.

5 Not checked here
==================

The rest of sign-off (gate simulations, power and IR drop, size, rebuilt,
levels, goals, record) and the scan shift simulation were not run on this
database. The top's trial
(top_route_10) used the release views, not these.
