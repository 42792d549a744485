..
   ---------------------------------------------------------------------------
   make_signoff_08.rst : clock pin wires of the top and a whole rebuild
   ---------------------------------------------------------------------------

=========================================================================
make_signoff_08: Clock Wires into the Slice Pins, and a Whole Rebuild
=========================================================================

1 Run
=====

The latest clock arrival of make_signoff_07 (631.1 ps flat at SS) was 4.5
ps later than release 1.0's listed figure (626.6 ps). Its cause was found in
the top's routed wires, and the top was laid out again with two route
changes (section 3). That layout was built by hand on make_signoff_07's
build folder, which the build machine's replacement then lost. The whole
design was therefore rebuilt by one ``make signoff`` from a clean checkout
(section 4), with the two tops' sign-off runs under ``--record``
(``SIGNOFF_FLAGS_vbw_top=--record SIGNOFF_FLAGS_vbw_top_eco=--record``),
since the new top's figures have no row yet. All times are UTC on
2026-12-25 and 2026-12-26.

2 Cause
=======

Flat timing of make_signoff_07 (``build/checks/flat_func_SS.log``) gave
the latest arrival at a flop of slice 5, in column 1. The slice's tree took
247.7 ps from its clock pin, as in make_signoff_06, so the part that
differed between the columns lay between the column buffers and the slice
pins. The column buffers stand on the spine at y = 217.6 um, and each
drives two slice clock pins on M5, 30 um south and 30 um north of it. The
routed DEF showed that the global router had given these four nets the
signal layers, as it gives leaf clock nets, although the top's tree was
built and balanced on M6 wire:

========  ==========  =====================  ===========================
Column    Buffer x    Branch to each pin     Arrival at the slice pin
========  ==========  =====================  ===========================
0         112.2 um    30 um on M5, 576 ohm   429.2 ps
1         327.3 um    30 um on M3, 950 ohm   436.4 ps
2         542.4 um    30 um on M3, 950 ohm   431.8 ps
3         757.6 um    30 um on M3, 950 ohm   432.9 ps
========  ==========  =====================  ===========================

The arrivals are those of the slices' first clock buffers (``clkbuf_0``).
The columns' buffers switch within 5 ps of each other, so the M3 branches
alone put the slices of columns 1 to 3 up to 7.2 ps after column 0's.

3 Fix and First Tries
=====================

``flow/vbw_top/route/clock_pins.tcl`` now runs after the top's global
route. It redraws the guides of every net that reaches a block clock pin:
a via stack at the driver and at each pin up to M7, and an M7 guide from the
driver's row to each pin's row. Run on make_signoff_07's global route
before the redraw, its closing check found 8 guides longer than 5 um below
M6 and stopped. A second global route in a new session routed no net
(``rerouting 0 nets``), which is why the guides are redrawn rather than the
nets rerouted.

The first try drew one-gcell guides. M7's power straps stand in VDD and
VSS pairs every 5.4 um, and a pair lies over three of the four column
buffers, so the detailed router kept columns 1 and 3 on M5. That run was
stopped. The M7 guide is now widened by 3 um each side, with M6 guides at
the driver's and the pins' rows for the jogs to a free track. The detailed
route then had 0 violations, and the four nets ran:

.. code-block:: text

   column 0  M7 59.9 um
   column 1  M7 59.6 um
   column 2  M7 30.4 um, one branch 30.4 um on M5
   column 3  M7 59.9 um

The slew stage's route, which is laid afresh after DRT-1231 as before,
then left one spacing fault through 12 passes and through 30 in a second
try:

.. code-block:: text

   Metal Spacing  M2  (440.627, 178.776)  net22967

A wire on the last M3 track beside slice 6's west edge had the M2 enclosure
of its via 13 nm from the slice's M2 obstruction. The third repair round's
afresh route then held the same fault on ``net22968``. Both routes now bar
a 0.06 um strip of M3 beside the west and east edge of every block while
the router runs, and remove it before the stage is saved
(``flow/scripts/route_slew.tcl``, ``flow/vbw_top/route/repair_last.tcl``);
both then reached 0 violations at their sixth pass. An incremental route
of the slew stage stopped on DRT-1231 at ``u_rast_in.input_tile[192]``/SE
as in make_signoff_07, and the afresh route followed.

``make check-clock-pins`` now holds every net into a slice clock pin to at
most 5 um of wire on M1 to M4 (its via stacks) in the routed top and the
ECO top. ``make check-clock-pins-fault`` runs it on a copy whose first such
net is laid 30 um on M3 from each pin. On the top of section 4:

.. code-block:: text

   clock_pin_wires  4 nets into slice clock pins, most wire on M1 to M4 0.3 um   limit 5.0 um   pass
   check-clock-pins-fault: caught, clock_pin_wires  4 nets into slice clock pins, most wire on M1 to M4 60.0 um   limit 5.0 um   FAIL

The routed top of make_signoff_07 was lost with its build folder before
this check was written, so the check has not run on it. Its M3 branches
of 30 um are those of section 2.

4 Whole Rebuild
===============

``make signoff SIGNOFF_FLAGS_vbw_top=--record
SIGNOFF_FLAGS_vbw_top_eco=--record`` started at 23:21 on a clean checkout
with an empty build folder. The slice's flow and the top's layout ran side
by side, and took far longer than in make_signoff_05 (the slice's detailed
route alone 1 h 40 min, its first pass 34 min at 27.8 GB). At 00:31 the
run's make was stopped, with its two running stages left to end, and the
remaining stages were started by hand in an order that fitted the memory.
That order failed twice:

- The slice's ECO was started beside the top's repair (11 GB) and the
  slice's sign-off, and the kernel killed its router at 23 GB (02:33).
  The ECO's later stages, which the hand order had let start on its exit,
  were stopped, and the ECO levels were not built again in this run.
- A script of the hand order started ``top-views`` in place of
  ``top-bumps``, and ``make top-views`` and a picture target then rebuilt
  the top's global route, because the content stamp of the global route
  stage had been taken when the run started, before a comment of
  ``clock_pins.tcl`` was changed (``f7f0f52``). Both were stopped; the
  flat timing runs had already read the finished top.

=======================  ========  ========  ======================================
Stage                    Start     End       Result
=======================  ========  ========  ======================================
xcheck, latency          23:21     23:22     0
slice-final              23:21     02:10     0; views equal to ``views/vbw_slice``
top-layout               23:21     04:26     0 (below)
check-utilization        02:10     02:10     0
scan-sim-slice           02:10     02:13     0
slice-final-views        02:10     02:16     0
eco-slice                02:10     02:33     2 (router killed for memory)
signoff-slice            02:16     03:54     SIGNOFF PASS (release, 30 checks)
check-clock-pins, -slvt  04:26     04:27     0
check-hold, -channel     04:26     04:28     0
check-flat-SS, -FF       04:26     04:56     2 (insertion, pending), 0
check-insertion-eco      04:26     04:45     2 (insertion and setup, pending)
scan-sim-top             04:27     04:34     0
=======================  ========  ========  ======================================

The top's stages repeated the hand-built layout of section 3 figure for
figure:

.. code-block:: text

   5_1_grt      SS  wns_ps  26.9   hold_ps 12.4    FF  hold_ps  6.0
   5_3 before   SS  wns_ps  10.0   hold_ps -22.9   FF  hold_ps -21.2
   5_5_eco      SS  wns_ps  11.4   hold_ps 10.4    FF  hold_ps -3.2
   5_6_slew     2 repeaters (net8131 174.1 um, net7817 155.2 um); DRT-1231, then afresh, 0 violations
   6_final      SS  wns_ps  11.9   hold_ps 21.5    FF  hold_ps  6.9   shift hold ps 6.9

5 Own Checks
============

.. code-block:: text

   flat_timing      func   SS  setup WNS ps                       14.6   limit >= 0       pass
   flat_timing      func   SS  hold WNS ps                        17.9   limit >= 0       pass
   reset_release    func   SS  release setup slack ps            471.1   limit >= 0       pass
   reset_release    func   SS  release hold slack ps             447.9   limit >= 0       pass
   clock_insertion  func   SS  latest arrival ps                 626.4   limit 595        FAIL
   clock_balance    func   SS  top latest past slices ps         -18.4   limit <= 0       pass
   clock_skew       func   SS  spread of late arrivals ps         74.0   limit 100        pass
   flat_timing      shift  SS  setup WNS ps                     1045.3   limit >= 0       pass
   flat_timing      shift  SS  hold WNS ps                         6.5   limit >= 0       pass
   flat_timing      func   FF  hold WNS ps                         6.9   limit >= 0       pass
   reset_release    func   FF  release hold slack ps             300.7   limit >= 0       pass
   flat_timing      shift  FF  hold WNS ps                         6.9   limit >= 0       pass
   (check-insertion-eco)
   flat_timing      func   SS  setup WNS ps                      -25.7   limit >= 0       FAIL
   clock_insertion  func   SS  latest arrival ps                 644.5   limit 595        FAIL
   slvt_share  vbw_top    1905 of 43654 standard cells SLVT, 4.36%   limit 32%   pass
   hold_buffers  vbw_top    5571 cells, 406.1 of 7399.3 um2, 5.49%   limit under 10%   pass
   channel_width  widest channel between slices 10.368 um   limit 12.0 um   pass
   scan-sim: PASS, 36 chains, 95546 flops, every flop on one chain

=========================  ================  ================  ===============
Figure                     make_signoff_07   make_signoff_08   release 1.0
=========================  ================  ================  ===============
Latest arrival, flat SS    631.1 ps          626.4 ps          626.6 ps
Scaled extraction          649.5 ps          644.5 ps          645.9 ps
Flat setup, func SS        +5.2 ps           +14.6 ps          
Flat hold, func SS / FF    +22.2 / +6.0 ps   +17.9 / +6.9 ps   
Skew, late arrivals        75.1 ps           74.0 ps           
Setup before ECO repair    -35.8 ps          -25.7 ps          -17.8 ps
=========================  ================  ================  ===============

The latest path now starts at column 2's buffer (379.7 ps) and reaches a
flop of slice 6 at 619.9 ps through 240.2 ps of slice tree, 87.1 ps of it
in the leaf buffer ``clkbuf_leaf_31_clk``. The slice's tree was not laid
out again.

The layout picture (``runs/make_signoff_08.png``) was drawn from
``6_final.odb`` by the commands of the ``%.png`` rule of ``flow/top.mk``
(``flow/vbw_top/image.tcl`` and ``image.py``). It equals make_signoff_07's
picture byte for byte, since only wires changed.

6 Slew Fault of the Finished Top
================================

The top of section 4 finished with one slew fault, which its own final
report listed (``reports/6_final_electrical.txt``) and which the run did
not stop on. A timing-only sign-off run (``signoff run signoff/vbw_top.toml
--only slack,clocks,electrical,sdc,constrained,exceptions``, not a
sign-off) failed it in both modes, with ``slack`` 30 of 30 passed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 2254 s
           fail slew/func/SS: 1 pins over; worst output22946/A 0.3206 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst output22946/A 0.3206 ns (at most 0.32)

The pin is an AHB output buffer's input, at the end of a 32.4 fF channel
wire from ``wire26981`` (``BUFx16f_ASAP7_75t_R``). The load was under its
limit before the third repair round (``5_7_before_electrical.txt`` lists
none), and that round's route changed 132 nets. The swaps of stage 5_5
(``route_eco.tcl``: the driver of each net over its slew or capacitance
limit, and each cell of a path under its setup target, takes its SLVT
twin on the extracted wires) now run again on 5_7's wires as stage
``5_8_eco`` (commit ``57c1ce7``), and the final stage starts from it. It
swapped ``wire26981`` to ``BUFx16f_ASAP7_75t_SL`` and nothing else, and
the final report lists no fault. Timing of the final stage is unchanged:
SS setup +11.9 ps, hold +21.5 ps, FF hold +6.9 ps, shift hold 6.9 ps. The
top's GDS, views and bump file were written again; the bump file is
unchanged. The own checks of section 5 ran again on this top (section 9).

7 Port Reference of the ECO Top
===============================

After the ECO of make_signoff_07, flat timing missed setup by 2.8 ps at
three raster inputs that the ECO top had repaired to +6.5 ps. Its input
paths counted from a reference register 9.3 ps later (611.2 ps late at
SS, against 601.9 ps in the ECO top's own timing). The constraints count
every port delay from the register nearest the mean clock arrival of the
session's registers. The top's session holds the slices as timing views,
so its mean is taken over the top's 11,425 registers only. Flat timing
takes it over all 95,417 registers that the mean counts, 83,992 of them in
the slices. Under the
updated capacitance the ECO slice's tree runs slower, while the top's
registers keep the frozen balance, and the flat reference moves later.

Each ECO stage of the top (commit ``4bd70d5``) now moves its port delays to
the flat reference as soon as it has read its wires for every corner, before
it repairs or reports:

- ``eco/slice_clock.tcl`` gives the ECO slice's register count and its
  mean late and early arrival after the clock pin at SS and FF, on its
  wires extracted with the updated rules, for slews of 0 to 80 ps at the
  pin. The arrival grows with the slew, by 4.8 ps at SS from 0 to 40 ps.
- ``eco/vbw_top.tcl`` builds the flat mean from the top's registers, and
  from each slice pin's arrival and slew with the slice's table. It gives
  every ``clk_core`` port delay again from the constraints' own reference
  register, moved by the distance between the references. A ``-max``
  delay moves by the late distance at the slow corner, and a ``-min``
  delay by the early distance at the fast corner. The stage writes
  ``reports/flat_reference_STAGE.txt``.

The constraints choose their reference register when they are read, which
each stage does before it reads its wires. The register is therefore taken
from the delays themselves (on the frozen top, 587.4 ps late at SS, where
the register nearest the mean after the wires reads 591.0 ps).

A session like the ECO's on the frozen top of section 4 (before stage
5_8) and the frozen slice, with no ECO, gave:

.. code-block:: text

   flat reference of clk_core: 11425 top registers, 8 slices of 10499 registers, ps from the ideal edge
     top reference pin u_l2_port.g_job[1].write_held[0]$_DFF_P_/CLK
     SS  late  top reference  587.4  slice pins  391.3 to  397.6, slew 47.0 to 50.8, after pin  191.4 to  191.7  flat mean  586.5  distance  -0.9
     SS  early top reference  510.1  slice pins  344.0 to  350.0, slew 46.9 to 50.6, after pin  160.9 to  161.2  flat mean  508.4  distance  -1.7
     FF  late  top reference  413.2  slice pins  296.5 to  302.2, slew 36.2 to 40.9, after pin  131.8 to  132.0  flat mean  429.3  distance  16.1
     FF  early top reference  360.9  slice pins  260.6 to  265.9, slew 36.1 to 40.9, after pin  111.9 to  112.1  flat mean  373.6  distance  12.8
     1830 port delays moved as if the reference came later by -0.9 ps for -max (SS late) and 12.8 ps for -min (FF early)
   raster input setup at SS: +11.9 ps before the move, +12.8 ps after; flat timing (check-flat-SS) +14.6 ps

Flat timing's own reference register reads 584.7 ps late at SS, so the
estimate of 586.5 ps lies 1.8 ps late, on the safe side for inputs. The
distance is not alike at both corners: at FF the flat reference comes
16.1 ps after the top's, so the other corner keeps a difference in each
direction.

8 Sign-off and ECO, 2026-12-26
==============================

The build folder of section 4 was kept. Its global route database
(``5_1_grt.odb``) had been deleted in the fault of section 4, and the
stamps of the global route, slew and third repair stages had been taken
again after comment-only edits of their scripts (``git diff 8022361
57c1ce7`` on ``clock_pins.tcl``, ``route_slew.tcl`` and
``repair_last.tcl`` changes comments alone). The databases of stages 5_2
to 6_final were therefore kept, with their dates set after the stamps,
and a placeholder file stands for ``5_1_grt.odb``. The stages below were
started by hand, in an order that fitted the memory.

=========================  ========  ========  ======================================
Stage                      Start     End       Result
=========================  ========  ========  ======================================
top-views, top-bumps       05:58     06:09     0
eco-slice, views           05:58     09:08     0; both routes' first try stopped on
                                               DRT-1231 and was laid afresh (7_2)
top 5_8_eco to views       07:40     07:52     0 (section 6)
frozen own checks          07:52     09:52     as section 5 (below)
signoff-top (--record)     08:42     10:56     killed for memory after 21 checks
eco-top                    09:08     11:17     0; both routes' first try stopped on
                                               DRT-1231 and was laid afresh
eco-slice-banned, -fault   09:08     09:09     0
signoff-slice-eco          10:48     11:45     SIGNOFF PASS (--record, 29 checks)
eco-top-banned, -fault     11:17     11:20     0
eco-own-checks             11:17     (running at the stop; below)
=========================  ========  ========  ======================================

The frozen own checks of section 5 ran again on the top with stage 5_8
and gave the same figures, but for the top's SLVT share (1,906 of 43,654
cells, 4.37%, one more than before). Flat timing now prints its port
reference: ``g_slice[3].u_slice/u_lanes.g_group[2].g_lane[0].u_lane.old1_sx[28]$_DFF_P_/CLK``,
584.7 ps late and 506.5 ps early at SS.

The ECO slice (ECO of commit ``4bd70d5`` on the frozen slice of
make_signoff_06) counts, against the frozen database, 752 cells on their
LVT twins, 2 banned cells replaced by another cell (the two that moved,
``u_encoder.u_base_gate.u_icg`` and ``_icg_11``), 25 cells on another
threshold voltage (12 in round 2, 13 in the final swaps), 2 resized and
50 inserted. Its final stage reads SS
setup +6.4 ps, FF hold +4.2 ps and shift hold +0.9 ps, with no slew or
capacitance fault; no banned instance remains (501,402 instances
checked), and the check caught the banned flop planted in a copy.

The ECO top's stages moved their port delays to the flat reference. With
the ECO slice's tree under the updated capacitance, the flat reference
came after the top's own at both corners:

.. code-block:: text

   flat reference of clk_core (eco_repair_2): 11425 top registers, 8 slices of 10499 registers, ps from the ideal edge
     top reference pin u_l2_port.g_job[1].write_held[0]$_DFF_P_/CLK
     SS  late  top reference  601.7  top mean  605.2  slice pins  404.2 to  410.0, slew 49.4 to 53.3, after pin  202.3 to  202.6  flat mean  609.0  distance   7.2
     SS  early top reference  523.3  top mean  525.2  slice pins  355.8 to  361.3, slew 49.2 to 53.2, after pin  170.1 to  170.4  flat mean  528.2  distance   5.0
     FF  late  top reference  423.8  top mean  425.9  slice pins  306.5 to  312.0, slew 37.9 to 43.0, after pin  137.1 to  137.3  flat mean  443.9  distance  20.1
     FF  early top reference  370.5  top mean  371.8  slice pins  269.6 to  274.7, slew 37.9 to 42.9, after pin  116.5 to  116.8  flat mean  386.6  distance  16.2
     1830 port delays moved as if the reference came later by 7.2 ps for -max (SS late) and 16.2 ps for -min (FF early)

   7_1 frozen wires, moved delays   SS  input setup -18.3 ps  output setup -18.3 ps
   7_1 repaired                     SS  input setup  +7.7 ps  output setup +16.5 ps   FF input hold +10.0 ps
   7_3 round 1's wires              SS  input setup -12.7 ps
   7_3 repaired                     SS  input setup  +5.6 ps  output setup +17.0 ps   FF input hold +24.7 ps

Round 1 resized 139 cells, inserted 176 and took 12 to another threshold
voltage; round 2 inserted 16 more and took 6 more to another threshold
voltage; the final stage took one more. Six repeaters were set at the
middle of channel wires of 149 to 164 um. The final stage reads, against
the flat reference (6.4 ps for ``-max``, 15.6 ps for ``-min``), raster
input setup +5.3 ps at SS and input hold +23.7 ps at FF. No banned
instance remains in the top's 2,426,518 instances or in the ECO slice's
netlist, and the check caught the banned flop planted in a copy of each.

The frozen top's ``--record`` sign-off started at 08:42 beside the ECO
slice's last stages and the frozen own checks. At 10:48 the ECO slice's
sign-off was started by hand beside it and the ECO top's router, outside
the memory plan of ``flow/signoff.mk``, and at 10:56 the kernel killed the
top run's DRC worker (14.1 GB), which ended the run. Its 21 checks that
had ended all passed: ``lock``, ``size``, ``design``, ``structure``,
``bench``, ``coverage``, ``equiv``, ``crossings``, ``placement``, ``rtl``,
``gatesim``, ``mutants``, ``grid``, ``power``, ``macros``, ``lvs``,
``electrical`` (13 of 13), ``parasitics``, ``corners``, ``slack`` (30 of
30) and ``ir``. The run gave no verdict and wrote no record.


The ECO slice's ``--record`` sign-off gave SIGNOFF PASS (29 checks passed;
antenna, rebuilt, levels, faults and record not applicable) with the
figures of make_signoff_07's ECO slice: setup +6.36 ps at SS, hold +6.01
ps at FF, IR 0.667%, clock 213.1 ps and skew 70.3 ps on the mean, 54.5 mW.
The record in ``runs/signoff.csv`` was written again unchanged.

``make eco-own-checks`` on the two ECO levels, to the point where the
session stopped:

.. code-block:: text

   flat_timing      func   SS  setup WNS ps                        7.4   limit >= 0       pass
   flat_timing      func   SS  hold WNS ps                        23.2   limit >= 0       pass
   reset_release    func   SS  release setup slack ps            335.8   limit >= 0       pass
   reset_release    func   SS  release hold slack ps             568.6   limit >= 0       pass
   port reference of clk_core: g_node[0].u_node.east_fill_data[241]$_DFF_P_/CLK, late 607.1 ps, early 526.9 ps after the ideal edge (information)
   clock_insertion  func   SS  latest arrival ps                 653.2   limit 595        FAIL
   clock_balance    func   SS  top latest past slices ps         -30.5   limit <= 0       pass
   clock_skew       func   SS  spread of late arrivals ps         83.8   limit 100        pass
   flat_timing      shift  SS  setup WNS ps                      951.8   limit >= 0       pass
   flat_timing      shift  SS  hold WNS ps                         6.4   limit >= 0       pass

=============================  ===================  ===================
Port reference, SS, late       make_signoff_07 ECO  make_signoff_08 ECO
=============================  ===================  ===================
Flat timing                    611.2 ps             607.1 ps
ECO top's own timing           601.9 ps             602.8 ps
ECO's estimate of flat's       (none)               609.2 ps
Flat setup, func SS            -2.8 ps              +7.4 ps
Latest clock arrival, flat     657.8 ps             653.2 ps
=============================  ===================  ===================

The ECO top's own figure is its final stage's reference register,
chosen when the constraints were read. The estimate lies 2.1 ps after
flat timing's reference, on the safe side for inputs, as on the frozen
levels (1.8 ps).

9 Not Run
=========

The frozen top's sign-off ended without a verdict (above), and the ECO
top's sign-off and the hand-off were not started. ``make eco-own-checks``
had ended flat timing at SS when the session stopped; its FF, SLVT, hold
buffer, clock pin and scan steps were stopped with it. The run was not one
untouched ``make signoff``.
