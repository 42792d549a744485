..
   ---------------------------------------------------------------------------
   integration.rst : Ishizuchi-VBW integration notes
   ---------------------------------------------------------------------------

==============================
Ishizuchi-VBW Integration
==============================

1 Design
========

One ``vbw_top`` is placed per raster partition, eight in a GPU. It connects to
the partition's rasterizer on the north edge, to the L2 crossbar on the east
edge and to the fabric's AHB-Lite bus on the south edge. ``clk_core`` comes
from the GPU clock spine at the southwest corner, and ``clk_fabric`` from the
fabric. The ports and their behaviour are given in the interface
specification, and the floorplan and clocking in the specification
(``doc/plan.rst``).

2 L2 crossbar
=============

The block relies on the L2 crossbar for the rules below.

1. A read returns the data of the latest write to the same address that the
   write port accepted before the read request. The block requests no fill for a tile
   while an eviction of that tile has unaccepted beats, so this rule alone keeps
   fills and evictions of one tile in order.
2. Read responses return in request order, each with the tag of its request.
3. The crossbar's port to this block is reset with ``rst_core_n``, so no
   response crosses a core reset.

The block keeps ``l2r_rsp_ready`` at 1 whenever it is out of core reset, so the
crossbar never has to hold a response for it. Read requests leave a two-entry
queue in the order they reach it, at up to one per cycle, and write beats leave
a four-entry FIFO in the same way. The block uses a 32-MiB region of L2 (a
512-byte slot for each of the 256 x 256 tiles), selected by ``L2_BASE``. A new
``L2_BASE`` applies from the next accepted command or core reset. Dirty lines
filled under the old value are written back to the new region once a command
has applied it, so software flushes before it changes ``L2_BASE`` (interface
specification, section 7.4).

3 Port timing
=============

The port budgets of ``func`` are listed below by interface, and the last row
gives the one budget of ``shift``. Each applies as input delay
and output delay to every signal of its interface, because each ready and
request output goes to the same neighbour as the inputs. Every input is driven
by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

================= ================ ========== =====================
Interface         Ports            Clock      Budget, in and out
================= ================ ========== =====================
raster link       ``rast_*``       clk_core   470 ps
L2 write port     ``l2w_*``        clk_core   425 ps
L2 read port      ``l2r_*``        clk_core   380 ps
AHB-Lite          ``ahb_*``        clk_fabric 1.0 ns
scan              ``scan_*``       both       470 ps
fabric reset      ``rst_fabric_n`` clk_fabric 470 ps, its rise only
every port, shift all              both       2.0 ns
================= ================ ========== =====================

Each reset pin reaches its synchronizers within one period of its clock.
``rst_core_n`` also forces ``rast_ready``, ``l2w_valid``, ``l2r_req_valid``
and ``l2r_rsp_ready`` low through logic alone, across the die from the
southwest corner, and these paths are bounded to two ``clk_core`` periods,
which the minimum reset width of three cycles covers. Its release changes no
output, so it has no budget. The fall of ``rst_fabric_n`` forces the AHB
outputs within one ``clk_fabric`` period. Its release drops
``ahb_hreadyout`` (section 4), so the rise of ``rst_fabric_n`` is a
``clk_fabric`` input with the budget in the table, and its path into the AHB
outputs is timed in setup and hold against the AHB output budget.

4 Clocks and resets
===================

``clk_core`` (0.943 ns) enters at the southwest corner, where the GPU clock
spine reaches the block. ``clk_fabric`` (2.5 ns) enters beside the AHB pins on
the south edge. The two clocks are asynchronous, and the block requires no
phase relation between them. The function does not depend on the ratio of the
two clocks. The cycle counts of the interface specification, sections 7.2 and
8, hold at the periods above. In ``shift`` mode both run at 100 MHz.

Both resets are active low. ``rst_fabric_n`` may be asserted at any time and
must be released synchronously to ``clk_fabric``, as AHB-Lite releases
HRESETn, because ``ahb_hreadyout`` falls with it. ``rst_core_n`` may be
asserted and released at any time. The slices leave core reset two cycles
after the top, through the register at each spine node (``slice_rst_n``) and
the slice-edge register (``rst_edge_n``). The minimum widths of the resets are
listed below.

================== ============================
Reset              Minimum low time
================== ============================
``rst_core_n``     3 ``clk_core`` cycles
``rst_fabric_n``   3 ``clk_fabric`` cycles
================== ============================

After ``rst_fabric_n`` rises, ``ahb_hreadyout`` stays low for the 2
``clk_fabric`` cycles of the synchronizer, so that a transfer started at once
waits instead of reaching a slave still in reset. The master sees this wait
only when the fabric drives ``ahb_hready`` from ``ahb_hreadyout`` in those
cycles, as a single-slave bus does. A fabric whose multiplexor selects another
slave's ready there must instead keep the block unselected for 2 ``clk_fabric``
cycles after ``rst_fabric_n`` rises.

5 Pins
======

5.1 Top
-------

The top's pins are placed by edge as listed below. Within each region the pin
placer sets the order, and the LEF records every position. Pins on the north
and south edges are on M5 or M7, and those on the east and west edges on M4 or
M6.

======= ============================================================ ===================================================
Edge    Pins                                                         Region
======= ============================================================ ===================================================
north   ``rast_*``                                                   60 um centred over the middle channel of the north row
east    ``l2w_*``, ``l2r_*``                                         the height of the spine
south   ``ahb_*``, ``clk_fabric``, ``rst_fabric_n``                  30 um centred over the middle channel of the south row
west    ``clk_core``, ``rst_core_n``                                 1 um to 9 um above the southwest corner
west    ``scan_*``                                                   the height of the spine
======= ============================================================ ===================================================

The east edge carries 586 pins within the height of the spine rows, 58.59 um
of the 60.75-um spine derived in the specification, section 8.2. That is
0.100 um a pin, or about 3.6 tracks a pin counted over M4 and M6 together. The
pins of top_place_02 were placed within these regions. The north edge carries
258 pins, the south edge 84 and the west edge 75.

5.2 Slice
---------

The slice has all its pins on its south edge, centred, with ``clk`` at the
midpoint. The south row of slices is placed in MX, so its pins face north onto
the spine, and the west to east order of the pins is the same in both rows.
Every slice input except ``clk`` and ``scan_en`` is registered at the slice
edge, and every output comes from a flop. ``rst_n`` comes from a register in
the spine node of the slice's column.

6 Outline and placement
=======================

The outlines below are frozen with the RTL. The top is placed in R0 or MY
only, because its ``clk_core`` pin must stay at the southwest corner where the
GPU clock spine arrives (at x = 0.035 um, y = 8.912 um in R0, on M6).

============== ========================= ============== ==============================
Level          Die (um)                  Die area (um2) Placed in the top
============== ========================= ============== ==============================
``vbw_top``    870.912 x 435.456         379,243.9      one per raster partition
``vbw_slice``  204.768 x 177.120         36,268.5       two rows of four, south row MX
============== ========================= ============== ==============================

The slices stand at x = 10.368 + 215.136 k um (k = 0 to 3), the north row at
y = 248.13 um and the south row at y = 10.26 um. The channels between them are
10.368 um wide.

7 Clock insertion and port timing
=================================

The latest ``clk_core`` arrival at a register or macro is 626.4 ps after the
clock pin at SS, in the flat timing of make_signoff_08 (``make
check-flat-SS`` on the layout of commit ``8022361``). That is 31.4 ps over
the 595 ps that the specification allows for balancing with the
neighbouring blocks. Under the kit update's wire capacitance the same
layout reads 644.5 ps (``make check-insertion-eco``), and after the
kit-update ECO of this layout (commit ``4bd70d5``) flat timing reads
653.2 ps (``make eco-own-checks``). The integrator must allow for
the measured figure, or place the block's clock entry nearer its far
slices. The column buffers that drive the slices' clock pins switch about
380 ps after the top's clock pin. Their nets run to the slice pins on M7,
but for one 30.4 um branch of column 2 on M5.

The port budgets of section 3 are met in both modes at SS and FF by the
top of make_signoff_08, in sign-off's ``slack`` check on the slices' timing
views (30 of 30, in a sign-off run that was stopped before its end, section
13), and by the signed-off ECO top of make_signoff_07. Flat timing meets
them on the frozen levels of make_signoff_08 (setup +14.6 ps at SS) and on
their ECO levels (+7.4 ps).

8 Pin orders
============

``make handoff`` writes a pin-order file for each level and version
(``build/handoff/*/NAME_pins.csv``) from the abstract LEF: edge, index along
the edge (west to east on the north and south edges, south to north on the
east and west edges), pin, direction, layer and centre. The top has 84 pins
on the south edge, 586 on the east, 258 on the north and 75 on the west, and
the slice 771 on its south edge.

9 Power
=======

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only,
and the top crosses the slices only on M7. A slice's power pins are its M6
straps, and the top's power is fed on M9.

The top is fed from a bump array on its M9 mesh, one bump of each rail every
43.2 um in both directions, 200 bumps per rail, with 16-um pads. The VDD
columns stand at x = 19.96 + 43.2 k um and the VSS columns at 27.76 + 43.2 k
um, near the slices' vertical centre lines, and the VSS rows are offset from
the VDD rows by 18.6 um. ``signoff/vbw_top_bumps.toml`` lists the feed points.
The static drop of 3% per rail is shared as 1.0% inside a slice and 2.0% in
the top. Measured at SS with the workload's activity and 1.4 mW per
``fakeram_256x128`` and 0.8 mW per other SRAM: 0.658% in the slice
(make_signoff_06) and 1.633% on VDD and 1.648% on VSS in the top
(make_signoff_07), for 451.8 mW in all (an estimate on the typical-only SRAM
model).

10 Scan
=======

Scan uses ``scan_en`` and 36 chains (``scan_in[n]`` to ``scan_out[n]``),
95,383 flops in all. Chains 0 to 31 run through the slices, four a slice,
chains 32 to 34 through the top's ``clk_core`` registers and chain 35 through
its ``clk_fabric`` registers. Every flop lies on exactly one chain. Chains
never mix clocks, and a lockup latch stands where a chain crosses between
columns of the clock tree. The SDF scan flops have only an inverted output,
so a chain inverts its data where the shift simulation says so.

11 Hand-off views
=================

``make handoff`` collects the views below for each level, for the frozen
design and again after the kit-update ECO, into ``build/handoff``. The kit has
one set of extraction rules (and the ECO its scaled copy), so one SPEF serves
the SS, TT and FF corners.

=============== =================================================================
View            Contents
=============== =================================================================
GDS             layout of ``vbw_slice`` and of ``vbw_top`` with the slices placed
LEF             abstract with pins, obstructions and power pins
Liberty         timing model at the SS, TT and FF corners
netlist         Verilog netlist after routing
SPEF            extracted parasitics
SDC             constraints of ``func`` and ``shift`` at SS, TT and FF
                (``NAME_MODE_CORNER.sdc``)
pin order       pins by edge, as in section 8
=============== =================================================================

The committed constraints set every port budget against the mean clock arrival
at the registers of whatever netlist the reading session holds, through a
procedure of the sign-off machine, so they serve only there. In the top's
sign-off the slices are timing views, and the mean is taken over the top's
own registers. Flat timing (``make check-flat-SS``) takes it over every
register of the block, the slices' included. The top's hand-off SDC counts
from the top's own registers, as its sign-off does. The top's ECO repairs
its ports against the flat reference (section 12). The hand-off SDC
is written instead from the session in which each mode and corner is signed
off: the routed netlist with its SPEF, and the mode's constraints read after
the clock tree with propagated clocks. It sources no other file and calls no
procedure. Each port delay counts from the ideal edge of its clock at the
block's clock port, and includes the arrival of that edge, through the clock
port's driving cell and the block's tree, at the register nearest the block's
mean register clock arrival at that corner, which sign-off takes as the
reference. The arrival is added to input delays and taken from output delays,
the late one for ``-max`` and the early one for ``-min``. A ``set_max_delay
-ignore_clock_latency`` leaves that arrival out of an output delay, so each
such bound into an output (the reset pins' bounds of section 3) is written
lower by the same arrival. A chip-level STA with propagated clocks therefore
sees the signed-off budgets whatever netlist it holds. The header of each file
names the reference register and its two arrivals.

``make handoff`` checks each file in a fresh ``sta`` session that reads only
the folder's netlist, SPEF and SDC, with the kit's Liberty and, for the top,
the slice's hand-off Liberty. Every port, and every endpoint of a path under a
``set_max_delay``, must show the setup and hold slack of the writing session,
which reads the committed constraints, within 0.01 ps. OpenSTA passes no clock
edge through an ICG whose SE is held at 1, which leaves the gated registers
untimed in ``shift``. The check therefore moves the case analysis from
``scan_en`` to the inputs that it reaches past buffers and clock gates, and an
OpenSTA user of the ``shift`` files must do the same.

12 Kit-update ECO
=================

The ECO versions swap every banned cell (the xp33 drive of every cell and
every SLVT flop, latch and clock gate) for its LVT twin, which keeps the
footprint, and repair timing under the updated wire capacitance by resizing,
inserting and taking cells to another threshold voltage, in two rounds and a
final stage on the routed wires. In the slice of make_signoff_08 (ECO of
commit ``4bd70d5``), 752 cells took their twins, 2 banned cells were
replaced by another cell and moved, 25 cells took another threshold
voltage in place, 2 were resized and 50 inserted. The top's own cells had
no banned cell. Its two rounds and final stage resized 139 cells, took 19
to another threshold voltage and inserted 192, six of them repeaters at
the middle of channel wires of 149 to 164 um.
No banned instance remains at either level, and every other instance keeps
its place and its wires, except where the router moved neighbouring wires of
rerouted nets. In make_signoff_07 the ECO slice's clock arrived 213.1 ps
after its pin on the mean at SS, against the frozen slice's 201.8 ps (the
sign-off runs of make_signoff_07 and make_signoff_06).

The top's ECO judges its ports against the reference of flat timing,
which takes the mean clock arrival over the slices' registers as well
(section 11). Each ECO stage of the top builds that mean from the top's
registers, the arrival and slew at each slice's clock pin and the ECO
slice's mean arrival after its pin, and moves its port delays by the
distance between the two references: at SS for setup, at FF for hold. In
the final stage of make_signoff_08's ECO top that distance was 6.4 ps at SS
(the flat reference 609.2 ps late against the top's 602.8 ps), and flat
timing read its reference at 607.1 ps.

13 Open items
=============

The open items are listed in ``signoff/pending`` with their figures. For
integration they are the clock insertion of section 7. The slice of the
mended design gives SIGNOFF PASS in the ``--record`` run of make_signoff_06
and in the release run of make_signoff_08. The top of make_signoff_08
(layout of commit ``8022361``, with the final swap stage of commit
``57c1ce7``), which the flow now builds, is not yet signed off: its
``--record`` run was killed for memory after 21 checks had passed, among
them ``slack``, ``electrical``, ``lvs``, ``power`` and ``ir``. Of the
ECO levels built on it (commit ``4bd70d5``), the ECO slice gives SIGNOFF PASS in a ``--record``
run (29 checks), and the ECO top has not been signed off. The frozen top, ECO slice and ECO top of
make_signoff_07 (layouts of commit ``e2d7336``, ECO of commit ``28e3c6f``)
gave SIGNOFF PASS in ``--record`` and release runs.
