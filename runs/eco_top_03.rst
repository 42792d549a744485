..
   ---------------------------------------------------------------------------
   eco_top_03.rst : kit-update ECO of the top in two repair rounds
   ---------------------------------------------------------------------------

===================================================
eco_top_03: Kit-Update ECO of the Top, Two Rounds
===================================================

1 Run
=====

``make eco-top THREADS=14`` ran on the signed-off top of top_route_09 with
the ECO slice of eco_slice_02's round 2 (its views and GDS, before the slice's
final threshold-voltage stage), at the ECO scripts of commit ``40fc275``. It
took 28 min 30 s (round 1: extraction and repair 4 min, route 9 min; round 2:
extraction and repair 3 min, route 9 min; finish and GDS 3 min). Then
``signoff run signoff/vbw_top_eco.toml -j 8 --record`` ran from 01:51, beside
the slice's sign-off runs and the own checks.

The final threshold-voltage stage (``7_5_eco_vt``) and the repeater for
port-driven wires came after this run and have not yet run at the top.

.. image:: eco_top_03.png

The ECO top: the eight ECO slices and the top's own cells (red) in the
spine; the picture is ``flow/vbw_top/image.tcl`` on ``7_eco_final.odb``.

2 Figures
=========

SS and FF with the updated extraction, ps. "Repaired" is the repair stage's
own reading before routing; "routed" is the next stage's reading on the
extraction of the routed database.

======================================== ============ ============ ============
Figure                                   Frozen       Round 1      Round 2
======================================== ============ ============ ============
Setup WNS, SS, repaired                               +5.2         +5.2
Setup WNS, SS, routed                    -16.3        -12.2        +4.6
Setup TNS, SS, routed                    -24.5        -21.4        0.0
Input / output setup, SS, routed         -16.3 / -16.3 -12.2 / -0.5 +4.6 / +85.0
Hold WNS, SS / FF, routed                +18.9 / +6.9 +18.7 / +7.8 +19.3 / +7.8
Slew pins over their limit, repair's     11           2            1
count on the extracted wires
Latest register clock arrival, top       629.4        629.3        626.0
Cells swapped to another Vt, this round               5            27
Cells resized, this round                             159          0
Cells inserted, this round                            179          34
Nets routed again, this round                         632          68
Router violations                                     0            0
======================================== ============ ============ ============

Round 1 placed three repeaters at the middle of channel wires of 140 to 158
um (``eco1_repeater_1`` to ``_3``) and round 2 one more
(``eco2_repeater_1``, 144 um). No cell of the top moved (the except list is
empty), no banned instance remains at any level:

.. code-block:: text

   check_banned: vbw_top 2421811 instances, 0 banned (list of 162 masters)
   check_banned: vbw_slice netlist build/vbw_slice_eco/7_eco_final.v, 81992 instances, 0 banned, 8 placements
   check_banned: no banned instance at any level

The one slew miss left is the input of the ``clk_fabric`` root buffer,
``clkbuf_0_clk_fabric/A``, 331.8 ps against 320 at SS: the wire from the
``clk_fabric`` port, driven by the constraints' ``BUFx4`` driving cell,
under the updated capacitance. The repair's repeater pass skipped it, since it
is a clock net and has no driving cell in the layout. The pass now places a
repeater on a port-driven wire, clock nets included when an input port drives
them ahead of the tree's root (``input_port_of`` in ``eco/eco_repair.tcl``),
which delays every ``clk_fabric`` sink alike. That version has not yet run.

3 Sign-off
==========

The run was killed for memory at 02:28, 37 min in, when its main process
held 15.4 GB beside the slice's sign-off, the flat timing of the own checks
and a layout-picture session of the slice, which started beside them and
broke the memory plan of section 14 (48 GB). Up to then:

.. code-block:: text

   PASS lock, size, structure, design, bench, coverage, equiv, frozen, rtl,
        gatesim, mutants, placement, crossings, power, parasitics, corners,
        lvs, grid
   FAIL electrical  11 of 17 items passed
        fail slew/func/SS: 1 pins over; worst clkbuf_0_clk_fabric/A 0.3318 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; worst clkbuf_0_clk_fabric/A 0.3318 ns (at most 0.32)
   FAIL slack       30 of 32 items passed

``slack`` failed only on its two pending rows from eco_top_02, under which
nothing failed any more: setup and the output paths meet timing at every
corner. The slew rows of TT and FF failed the same way, and all four stale
rows were removed. ``drc``, ``routing``, ``clocks``, ``ir``, ``macros``,
``levels`` and ``record`` were not judged in this run.

A second run, ``signoff run signoff/vbw_top_eco.toml --only clocks,routing,
macros,levels,sdc,constrained,exceptions,ir -j 10`` (03:13 to 03:57), was
stopped for the landing after ``macros`` had passed (7 of 7 items); the
others had not ended. ``drc``, ``routing``, ``clocks``, ``ir`` and
``record`` therefore stay unjudged for this top.

4 Own checks
============

``make eco-own-checks`` on this top and the ECO slice of round 2:

.. code-block:: text

   flat_timing      func   SS  setup WNS ps         1.9   limit >= 0   pass
   flat_timing      func   SS  hold WNS ps         10.0   limit >= 0   pass
   clock_insertion  func   SS  latest arrival ps  657.7   limit 595    FAIL
   clock_skew       func   SS  spread of late arrivals ps  92.0  limit 100  pass
   flat_timing      shift  SS  setup WNS ps      1341.3   limit >= 0   pass
   flat_timing      func   FF  hold WNS ps          1.8   limit >= 0   pass
   flat_timing      shift  FF  hold WNS ps          1.8   limit >= 0   pass
   slvt_share  vbw_top    3634 of 47466 standard cells SLVT, 7.66%   limit 32%   pass
   hold_buffers  vbw_top  8915 cells, 649.9 of 7681.3 um2, 8.46%     limit under 10%   pass
   scan-sim: PASS, 36 chains, 95383 flops, every flop on one chain
   eco-own-checks: 5 passed, 1 failed

The clock insertion is the open item of check-flat-SS and
check-insertion-eco (626.6 ps frozen, 645.8 ps with the frozen layout under
the updated rules): the ECO adds 12 ps more at the latest slice flops. It is
listed under ``eco-own-checks`` in ``signoff/pending``. The four-state reset
check reads the RTL, which the ECO does not change, and was not repeated.
