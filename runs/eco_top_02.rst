..
   ---------------------------------------------------------------------------
   eco_top_02.rst : kit-update ECO of the top, routed and signed off
   ---------------------------------------------------------------------------

==========================================
eco_top_02: Kit-Update ECO of the Top
==========================================

1 Run
=====

``make eco-top THREADS=14`` ran on the signed-off top of top_route_09 with
the ECO slice of eco_slice_01 (its views and GDS), at commit ``0fc6f7c``'s
ECO scripts (unchanged since ``9682002``). It took 18 min 29 s: extraction of
the frozen wires with the scaled rules in a session of its own, the repair
(4 min), the route of the changed nets (9 min 42 s, peak 10.8 GB, 0 router
faults after three passes) and the finish. Then ``make eco-top-banned``,
``make eco-top-banned-fault`` and ``signoff run signoff/vbw_top_eco.toml -j 8``
ran.

2 Figures
=========

The repair stage's and the finish's reports, SS and FF with the scaled
extraction, ps:

================================ =========== ============ ===========
Figure                           Frozen      Repaired     Routed
================================ =========== ============ ===========
Banned instances, top's cells    0           0            0
Resized by repair                             165
Inserted by repair                            174
Moved                                         0
Nets whose wires were removed                 635
Setup WNS, SS                    -16.3       +5.2         -12.2
Setup TNS, SS                    -24.5       0.0          -21.4
Hold WNS, FF                     +6.9        +8.0         +7.8
Slew pins over the limit, SS     11          4            5
Latest register clock, top       629.4       629.4        629.3
================================ =========== ============ ===========

The banned-cell count over the top's cells and the ECO slice's netlist, once
for each of the eight placements:

.. code-block:: text

   check_banned: vbw_top 2421890 instances, 0 banned (list of 162 masters)
   check_banned: vbw_slice netlist build/vbw_slice_eco/7_eco_final.v, 81984 instances, 0 banned, 8 placements
   check_banned: no banned instance at any level

Its fault run caught one banned flop put into a copy of each level's
netlist or database.

3 Sign-off
==========

The first sign-off run (``-j 8``) was killed for memory after 12 min, when
its main process held 18.5 GB beside the frozen top's sign-off and three
timing-view sessions. A second run (``-j 12``) started at 21:06 and was
stopped at the session's end, before it finished. The checks that it had
finished by then:

.. code-block:: text

   PASS  lock, size, structure, bench, design, equiv, crossings, coverage, rtl,
         frozen (6 of 6), gatesim, mutants, grid, power, placement, macros,
         parasitics, corners (14 of 14), ir (2 of 2)
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 5 pins over; worst output23326/A 0.3472 ns (at most 0.32),
              wire17548/A 0.3462 ns
   FAIL  slack        28 of 30 items passed
         fail output_setup/func/SS: -0.004334 ns, rast_ready_reg$_SDFF_PN0_/QN to rast_ready
         fail setup/func/SS: -0.008391 ns, rast_data[54] to u_rast_in.input_tile[54]$_DFF_P_/D;
              2 of 26734 endpoints miss

``lvs``, ``drc``, ``routing``, ``clocks`` and the rest had not
finished and were not judged. ``record`` will fail, since the run was made
without ``--record``. ``frozen`` passed: no instance other than the resized
and inserted ones moved.

4 Diagnosis
===========

As in the slice's ECO (runs/eco_slice_01.rst), the repair judged its new
nets on placement estimates and gained 17 ps of setup that the routed wires
took back: the routed top reads -12.2 ps at SS and 5 slew pins. A second
round on the routed ECO wires, threshold-voltage swaps that keep footprints
and repeaters routed incrementally, is the planned fix for both levels.
