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

=================== =========== ============ ==========================
Interface           Ports       Clock        Budget, in and out
=================== =========== ============ ==========================
raster link         ``rast_*``  clk_core     470 ps
L2 write port       ``l2w_*``   clk_core     425 ps
L2 read port        ``l2r_*``   clk_core     380 ps
AHB-Lite            ``ahb_*``   clk_fabric   1.0 ns
scan                ``scan_*``  both         470 ps
every port, shift   all         both         2.0 ns
=================== =========== ============ ==========================

The resets are asynchronous and have no budget of their own. Each pin reaches
its synchronizers within one period of its clock. ``rst_core_n`` also forces
``rast_ready``, ``l2w_valid``, ``l2r_req_valid`` and ``l2r_rsp_ready`` low
through logic alone, across the die from the southwest corner, and these
paths are bounded to two ``clk_core`` periods, which the minimum reset width of
three cycles covers. ``rst_fabric_n`` forces the AHB outputs in the same way
within one ``clk_fabric`` period.

4 Clocks and resets
===================

``clk_core`` (0.943 ns) enters at the southwest corner, where the GPU clock
spine reaches the block. ``clk_fabric`` (2.5 ns) enters beside the AHB pins on
the south edge. The two clocks are asynchronous, and the block requires no
phase relation between them. In ``shift`` mode both run at 100 MHz.

Both resets are active low and may be asserted and released at any time
relative to their clocks. The slices leave core reset one cycle after the top,
through a register at each spine node. Their minimum widths are listed below.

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

6 Layers and power
==================

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only,
and the top crosses the slices only on M7. A slice's power pins are its M6
straps, and the top's power is fed on M9.

7 Hand-off views
================

The views below are built for each level, for the frozen design and again after
the kit-update ECO.

=============== =================================================================
View            Contents
=============== =================================================================
GDS             layout of ``vbw_slice`` and of ``vbw_top`` with the slices placed
LEF             abstract with pins, obstructions and power pins
Liberty         timing model at the SS and FF corners
netlist         Verilog netlist after routing
SPEF            extracted parasitics for each corner
SDC             constraints for ``func`` and ``shift``
=============== =================================================================
