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

6 Not Run
=========

The new top's sign-off, the kit-update ECO of both levels on the new top,
their sign-off, the own checks on the ECO databases (``make
eco-own-checks``) and the hand-off were not run in this run, so the
figure after the ECO is not known for this layout. The run was not one
untouched ``make signoff``.
