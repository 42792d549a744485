..
   ---------------------------------------------------------------------------
   plan.rst : Ishizuchi-VBW specification, floorplan and clocking
   ---------------------------------------------------------------------------

==============================
Ishizuchi-VBW Specification
==============================

1 Design
========

Ishizuchi-VBW is the compressed-depth visibility buffer writer of one raster
partition. It accepts one 8x8 tile per cycle from the rasterizer, depth-tests
every covered pixel against the stored visibility buffer and keeps the result
(per-pixel depth and visibility ID) compressed as one plane, two planes with a
select mask, or raw pixels. Tiles are spread over eight slice caches by screen
interleave, and the caches are backed by L2. The ports, formats, registers and
ordering rules are given in the interface specification (``doc/interface.rst``),
and the connection to its neighbours in the integration notes
(``doc/integration.rst``).

The block is closed on ASAP7 at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
and hold is also closed at the fast corner. The hierarchy has two levels, listed
below. The slice is hardened once and placed eight times, and the top holds the
slices and its own logic flat.

========= ============= ============================ ============================ ==========
Level     Module        Sign-off configuration       Cell estimate                Macros
========= ============= ============================ ============================ ==========
slice     ``vbw_slice`` ``signoff/vbw_slice.toml``   26,000                       11 SRAMs
top       ``vbw_top``   ``signoff/vbw_top.toml``     12,000 of its own            8 slices
========= ============= ============================ ============================ ==========

The block therefore holds about 220,000 cells and 88 SRAM macros.

2 Clocks and modes
==================

Two clocks enter the block, and they are asynchronous to each other. Their
periods are listed below.

============== ================ ============= ====================================
Clock          ``func`` period  Shift period  Serves
============== ================ ============= ====================================
``clk_core``   0.943 ns         10 ns         all datapath logic and all slices
``clk_fabric`` 2.5 ns           10 ns         the AHB-Lite slave and its registers
============== ================ ============= ====================================

The design has two modes. ``func`` holds ``scan_en`` at 0, and ``shift`` holds
it at 1 and runs both clocks at 100 MHz. Setup uncertainty is 30 ps and hold
uncertainty is 8 ps in both modes. The design has full scan, clock gating and
synchronous reset. Clock gates are ``ICGx1_ASAP7_75t_R`` behind the wrapper
``vbw_clock_gate``, with SE driven by ``scan_en``. Chains never mix the two
clocks.

3 Resets
========

``rst_core_n`` and ``rst_fabric_n`` are asserted and released asynchronously at
the pins and pass a two-flop synchronizer (``vbw_reset_sync``) in their own
domain. Every flop then uses a synchronous reset, because no ASAP7 scan flop has
an asynchronous one. The synchronized core reset reaches the slices through a
pipeline register at each spine node as the slice input ``rst_n``. The four
core-side ready and valid outputs are also gated by the ``rst_core_n`` pin.
What each port does during and after each reset is given in the interface
specification, section 8.

4 Top
=====

The top's own logic sits in a horizontal spine between the two rows of slices.
Its units are listed below.

======================== =============================================================================
Unit                     Function
======================== =============================================================================
``vbw_rast_in``          two-entry skid register on the raster link, ``rast_ready`` from a flop
``vbw_distributor``      in-order tile delivery, 8 credits per slice, command ordering, flush markers
``vbw_fast_clear``       walks the clear rectangle and issues one clear tile per cycle
``vbw_core_ctrl``        ``core_ready``, command acceptance and command sequencing
``vbw_ahb_slave``        AHB-Lite slave on ``clk_fabric``, wait states for COMMAND writes
``vbw_csr``              registers on ``clk_fabric``
``vbw_cdc_command``      four-phase command handshake between the clocks
``vbw_cdc_config``       configuration copy and its reload handshake
``vbw_cdc_status``       status bits into ``clk_fabric``
``vbw_spine_node``       one per column: tile stage, eviction and fill request merges, fill and ack return
``vbw_spine_merge``      weighted round-robin merge of three inputs
``vbw_merge_buffer``     two-entry input buffer with credit return
``vbw_l2_port``          4-entry write FIFO with the slice of each beat, read request and response registers
======================== =============================================================================

No ready signal crosses the die in one cycle. Tiles are delivered with
end-to-end credits. The distributor holds one credit for each entry of each
slice's input FIFO, and the spine stages between are plain registers that
always advance. Tiles for column 0 pass through the stage of node 1, and tiles
for column 3 through that of node 2, so no hop is longer than one column pitch.

Eviction beats and fill requests flow east to ``vbw_l2_port``. Node k merges
three inputs (the node to its west, its north slice and its south slice) by a
weighted round robin with weights 2k, 1 and 1, which gives every slice an equal
share of the write port under saturation. Each merge input has a two-entry
buffer with credit return, which covers the two-cycle credit loop, so a node
passes one beat every cycle. Only one 256-bit eviction bus runs in each spine
segment. Fill responses are broadcast west along the spine, and each node
decodes the slice from the tag. The write FIFO records the slice of each beat
and returns ``evict_ack`` to it when the L2 write port accepts the beat.

5 Slice
=======

5.1 Units
---------

The slice is sized by ``LANES``, which is 16. Its units are listed below.

====================== ==========================================================================
Unit                   Function
====================== ==========================================================================
``vbw_tile_in``        8-entry input FIFO with tail, issue and retire pointers, credit return
``vbw_hazard``         address compare against the tiles in flight, forward or stall decision
``vbw_tag_pipe``       4-way lookup over 64 sets, true LRU per set, valid bits, victim choice
``vbw_depth_lanes``    16 copies of ``vbw_lane`` in four groups, plane evaluation and compare
``vbw_tile_encoder``   format decision and record assembly
``vbw_raw_store``      32 raw slots of 8 rows, free list, per-pixel merge of 448-bit rows
``vbw_evict_packer``   victim packing into 256-bit beats, pending-eviction table
``vbw_fill``           fill requests and unpacking of fill beats into the SRAMs
``vbw_slice_ctrl``     miss sequence, raw sequence, flush walk
====================== ==========================================================================

5.2 Pipeline
------------

Cycles count from the slice-edge input register, where a tile is accepted at
cycle 0. The cycles of an uncontended compressed hit are listed below.

======== ==========================================================================================
Cycle    Step
======== ==========================================================================================
0        tile registered at the slice edge and written into the input FIFO
1        tile issued (bypassing the FIFO when it holds nothing unissued), hazard check, tag read of way 0
2 to 5   tag data of ways 0 to 3 compared as it arrives (ways 1 to 3 read at cycles 2 to 4)
6        hit registered, reads of record A, record B and the mask issued
7        record and mask data registered next to the macros
8        plane parameters, mask and stored planes copied into the register of each lane group
9 to 12  pixels 16k to 16k+15 evaluated and compared at cycle 9+k, winners kept in the group's winner bank
13       format decided and the record assembled in the write register
14       record held in the write register
15       record A, record B and mask written
======== ==========================================================================================

The record is written 15 cycles after acceptance, within the specified 17. An
assertion in the slice RTL checks that an uncontended compressed hit writes its
record at most 17 cycles after acceptance. With eight lanes the lane phase alone
would end at cycle 16, and a slice would have no spare cycle for misses, so
``LANES`` stays at 16.

5.3 Slot grid
-------------

Tiles are issued on a grid of one slot every 4 cycles. A tile reads its record
5 cycles after issue and writes it 14 cycles after issue. The two offsets differ
modulo 4, so on the single-port record and mask macros a read and a write never
fall in the same cycle. The tag reads of one tile occupy four consecutive
cycles, which uses the tag macro fully. When a tile arrives at an empty
pipeline, the grid restarts from that tile, so an uncontended tile never waits.
Fills, evictions and the raw sequence use the macros only while issue is
stopped. The SRAM wrappers assert that no macro is read and written in one
cycle.

5.4 Hazards, forwarding and stalls
----------------------------------

At issue the tile's address is compared with every tile in flight, at most four,
in one cycle. When the youngest tile in flight has the same address, the new
tile forwards from it, whatever older tiles hold. Each lane group takes the
stored depth, ID and source of its pixels from that tile's winner bank instead
of the SRAM record, and the encoder takes that tile's result record (format,
planes and mask) from its write register and maps the sources through that
tile's own choice of plane slots. Same-address tiles therefore still enter
every 4 cycles. When only an older tile in flight has the same address, issue
stalls until that tile has written its record, so that the new tile's record
read falls after the write.

5.5 Replay
----------

A tile stays in the input FIFO from arrival until it retires (record written,
or nothing to write), and only then returns its credit. A cancelled tile is
issued again from the FIFO by moving the issue pointer back. The FIFO's 8
entries cover the four tiles in flight and the credit round trip through the
spine.

5.6 Raw sequence and raw slot reserve
-------------------------------------

A tile whose line is raw (known at cycle 7) or which turns raw (known at cycle
13) cancels every younger tile in flight and completes alone. For a raw line the
8 raw rows are read one per cycle from the seven raw macros as 448-bit rows, the
lanes evaluate 8 pixels per cycle, and the rows are written back. A tile that
turns raw writes its 8 rows from the winner banks. The sequence needs 8 read
and 8 write cycles on the single-port raw macros plus the turnaround, so a
slice takes a raw tile about every 18 cycles, against the 16 first planned.
This is an estimate until the rate is measured on the raw run.

The 32 raw slots are kept in a free list in flops. A line that turns raw takes a
free slot, and a line that leaves raw frees it. Issue waits while fewer than 2
slots are free, which covers one tile turning raw and one fill returning a raw
tile. The slice then drains and evicts the occupied raw line that comes next in
round-robin slot order, writing it back if it is dirty and invalidating it.

5.7 Misses
----------

A miss blocks. The tile that misses at cycle 6 cancels every younger tile and
waits until every older tile has retired. It then chooses the victim (an
invalid way first, otherwise the LRU way of the set), evicts it if it is dirty,
requests the fill, writes the tag and valid bit, and issues again, now as a hit.
The LRU state is updated when a tile retires. Because lookups are serialized and
a miss drains the pipeline, no tile in flight can hold the victim way.

A fill is requested for beats 0 and 1, and for beats 2 to 15 when the record is
raw. A tile with a full mask and compare function ALWAYS requests no fill, and
its line starts as an all-zero one-plane record. A fill is not requested while
an eviction of the same tile address has beats that have not been acknowledged.

5.8 Evictions and flush
-----------------------

The packer sends the beats of a victim in ascending order, through a
448-to-256-bit gearbox for raw rows. Its pending-eviction table has 4 entries,
each holding a tile address and its count of unacknowledged beats, and it
counts the ``evict_ack`` pulses in order. A new eviction waits while the table
is full.

A flush marker drains the pipeline and then walks every line. Lines that are
valid and dirty are evicted. All valid bits, dirty bits and raw slots are then
cleared, and ``flush_done`` pulses once every beat sent by the walk has been
acknowledged.

6 Memories
==========

Each slice contains the macros below. Every macro sits behind a wrapper
(``vbw_sram_*``) with separate read and write requests. The macros have no
write mask, and read data is valid only in the cycle after a read, where it is
registered.

=================== ======================= ===== ================ =================================================
Memory              Macro                   Count Word             Contents
=================== ======================= ===== ================ =================================================
record A            ``fakeram_256x128``     1     line             plane 0, ID 0, state (format, dirty, raw slot)
record B            ``fakeram_256x128``     1     line             plane 1, ID 1
select mask         ``fakeram_256x64``      1     line             per-pixel plane select
tags                ``fakeram7_256x32``     1     line             tag in bits 6:0
raw rows            ``fakeram_256x64``      7     8 x slot + row   one 448-bit row of 8 pixels (24-bit depth, 32-bit ID)
=================== ======================= ===== ================ =================================================

The line index is 4 x set + way. The valid bits of the 256 lines are flops, so a reset
clears them all at once and the tag macro is written only on allocation. The
line state is stored with the record and the LRU state in flops.

7 Protocol models
=================

The fill and eviction ordering between a slice, the spine and L2, and the
slice's hazard pipeline, are model-checked in Murphi before their RTL is
written. The models, what they leave out and what they found are described in
``doc/models.rst``, and ``make model`` runs them outside CI.

8 Floorplan
===========

8.1 Slice
---------

The eleven macros are placed first, with their pin channels, and the outline
follows from them at the specified 52% starting utilization. Utilization is the
standard-cell area plus the macro area, divided by the core area. The macro
areas below come from the macros' abstract views.

============================ ===================== ============
Macros                       Size (um)             Area (um2)
============================ ===================== ============
2 x ``fakeram_256x128``      16.72 x 84            2,808.96
8 x ``fakeram_256x64``       16.72 x 42            5,617.92
1 x ``fakeram7_256x32``      8.36 x 42             351.12
total                                              8,778.00
============================ ===================== ============

The cell area is estimated from 26,000 cells at 0.15 um2 each. That average
assumes a fifth of the cells are scan flops (``SDFHx1``, 0.36 um2) and the rest
average 0.10 um2, since the xp cells are barred and the smallest two-input gate
is then 0.087 um2. The cell area is then 3,900 um2, and at 52% the core needs
(8,778 + 3,900) / 0.52 = 24,381 um2.

The nine 42-um macros form a row along the north edge. The tag macro stands at
the west end (MY, pins east), followed by the mask and the seven raw macros in
four back-to-back pairs. Each pair is placed MY then R0, so the pin edges of
both face a shared channel. The tag macro has a channel of its own, which gives
five pin channels of 9 um. The row is 8.36 + 8 x 16.72 + 5 x 9 = 187.12 um long,
and the core width is rounded up to 187.488 um, a multiple of 0.432 um (8 sites
and 9 M5 tracks). The channels take up the rounding and become 9.073 um wide.

Record A stands in the southwest corner (MY, pins east) and record B in the
southeast corner (R0, pins west), both flush with the core edges and facing the
lanes. Every macro has a 2-um halo, and the pin channels are kept free of
standard cells. At 52% the core would be 24,381 / 187.488 = 130.04 um high. The
height is taken on a 2.16-um grid (8 rows and 45 M4 tracks) and must hold the
84-um record, the 42-um row and their halos, 130.0 um in all, so it becomes
131.76 um and the utilization 51.3%. The die adds a 2.16-um margin on every
side, 191.81 x 136.08 um.

The north row is listed below from west to east. The raw macros stand in
ascending order of the row bits they hold.

====== ======================= ============= ==========
Place  Macro                   Orientation   Pins face
====== ======================= ============= ==========
1      tag                     MY            east
2      mask                    MY            east
3      raw 0                   R0            west
4      raw 1                   MY            east
5      raw 2                   R0            west
6      raw 3                   MY            east
7      raw 4                   R0            west
8      raw 5                   MY            east
9      raw 6                   R0            west
====== ======================= ============= ==========

The logic fills the middle, with the raw merge directly below the raw row and
the lanes between the record macros. SRAM read data is registered next to the
macro pins, and the coverage mask and plane parameters reach the lanes through
one register copy per group of four lanes. The slice pins are on the south
edge, centred between the two record macros, with ``clk`` at the midpoint. The
771 pins share about 150 um of free edge.

The outline rests on an estimated cell count and on the macros' abstract views,
so it is an estimate. The first synthesis fixes the cell area, the outline is
derived again from it, and the outline and pin placement are then fixed at RTL
freeze. The figures are compared below.

=================== ========= ============ ================ ==============
Source              Cells     Cells (um2)  Core (um)        Utilization
=================== ========= ============ ================ ==============
plan estimate       26,000    3,900        187.49 x 131.76  51.3%
first synthesis     not run   not run      not run          not run
=================== ========= ============ ================ ==============

8.2 Top
-------

The top is a 2:1 rectangle. The slices stand in two rows of four, with the north
row in R0 and the south row in MX, so all slice pins face a horizontal spine
between the rows. Slices in a row are 10 um apart (12 um at most), and a 10-um
margin runs round the edge. With the slice die of section 8.1 the width is
10 + 4 x 191.81 + 3 x 10 + 10 = 817.23 um and the height 408.62 um. The spine
between the rows is then 408.62 - 2 x 10 - 2 x 136.08 = 116.46 um high, and the
column pitch is 201.81 um. The top's own cells need only a small part of the
spine, which mostly carries the slice buses.

The spine holds every top unit. The distributor, fast-clear sequencer, AHB and
CDC logic sit at its centre, the L2 port at its east end, and one spine node
under each column at the column's centre line. Slice s stands in column s mod 4
from the west, in the north row for s < 4.

8.3 Routing layers
------------------

Slices route on M1 to M6, and the top on M1 to M7. M8 and M9 carry power only.
The top crosses the slices only on M7.

9 Clock tree
============

``clk_core`` enters at the southwest corner. A trunk runs up the west margin to
the spine's centre line (204.31 um) and along the spine to the centre of the top
(408.62 um), 612.92 um in all. From there an H-tree reaches the four spine nodes
and the eight slice clock pins over equal lengths. It runs 201.81 um to the
midpoint between two columns, 100.90 um to a column and 58.23 um across half the
spine to the slice pins, 360.94 um in all. A slice clock pin is therefore
973.9 um of wire from the root.

An estimate for single-width M7 with LVT buffers gives about 347 ps over
829 um, which scales to about 408 ps over 973.9 um, well above the 330-ps
budget below. The trunk and the H-tree therefore run on M6 and M7 with a
double-width rule, and the clock tree run shows whether that brings the slice
pins within budget. The top's own flops are balanced to the mean flop arrival
of the slices.

The insertion and skew budgets are listed below, at SS. The 560 ps planned
leaves 35 ps against the specified 595 ps, and the 30-ps spread of the slice
pins leaves 70 ps of skew inside a slice.

=============================================== ===================================
Item                                            Budget
=============================================== ===================================
root to slice clock pin                         330 ps
slice clock pin to any flop or macro            230 ps
root to any flop or macro                       595 ps specified, 560 ps planned
skew within ``clk_core``, whole block           100 ps specified
spread of the eight slice pin arrivals          30 ps
skew within one slice                           70 ps
=============================================== ===================================

``clk_fabric`` enters beside the AHB pins on the south edge and drives only the
AHB slave and registers at the spine centre, so it has a small tree of its own
that is not balanced with ``clk_core``.

10 Power
========

Each slice has M1 and M2 rails, M5 straps over the macros' M4 pins, and M6
straps that form its power pins. The top adds M7 straps over the slices and an
M8 and M9 mesh. The static IR drop of 3% per rail is shared as 1.0% inside a
slice, from the slice's power pins, and 2.0% from the top's feed points to the
slice pins, because the two drops add.

For this analysis every SRAM is counted in every cycle at 1.4 mW per
``fakeram_256x128`` and 0.8 mW per ``fakeram_256x64`` or ``fakeram7_256x32``.
A slice then draws 2 x 1.4 + 9 x 0.8 = 10.0 mW in its SRAMs, and the eight
slices 80 mW. These figures rest on an assumption, not on an SRAM power model,
and are estimates. The logic's power comes from the workload run's activity.

11 Timing and area budgets
==========================

The SRAM clock-to-output delay is 218 ps in the typical-only view, and 240 ps
with the 10% derate that a typical-only view takes. That is a quarter of the
period and an estimate, so every SRAM output is registered before any logic.
Each slice port is registered at the slice edge. The longest top paths are then
one spine hop of one column pitch (201.81 um) and the raster link, about 204 um
from the north edge to the distributor at the spine centre.

The first placed timing at SS, with scan flops, clock gates, OCV and
uncertainty, must reach a worst setup slack of -47 ps, 5% of the period. The
frozen design keeps a setup margin for the extra wire capacitance of the kit
update (section 13). The port budgets are given in the integration notes,
section 3.

The targets below are measured by the project's own scripts where the sign-off
command does not measure them.

======================================== ============================
Target                                   Limit
======================================== ============================
SLVT cells                               at most 32% of cells
hold buffers                             under 10% of cell area
starting utilization, slices             52%, within one point after grid rounding
plain channels between slices            at most 12 um
clock insertion and skew                 section 9
static IR drop per rail                  3% (section 10)
throughput                               interface specification, section 10
======================================== ============================

12 Verification
===============

The interface specification and a reference model (``tb/vbw_model_pkg.sv``)
come before the RTL. The self-checking testbench drives ``vbw_top`` and is
written from the interface specification by an engineer other than the RTL's
author. Its runs are listed below.

=================== ===============================================================================
Run                 Purpose
=================== ===============================================================================
+test=workload      evenly spread compressed tiles, L2 always ready, prints ``FIGURE tiles_per_kcycle N``
+test=reset_core    core reset alone in mid-traffic, COMMAND writes in and right after the reset
+test=reset_fabric  fabric reset alone in mid-traffic, an access in the first cycle after it
+test=backpressure  L2 ports and raster link stalled at random, fills against pending evictions
+test=raw           more than 32 raw tiles through one slice, read back after a flush, raw rate
+test=overdraw      repeated tiles on the same addresses, including A-B-A in one slice, with its rate
+test=sameset       a miss followed within four cycles by a hit in the same set on the LRU way
+test=gaps          random gaps on the raster link
+test=clear_flush   fast clear and flush against tiles in flight, and a command while one runs
+test=ahb           register map, ERROR cases, IDLE and BUSY transfers
+test=evict_sat     eviction saturation, about one write beat per cycle at the L2 port
+test=misses        a stated miss rate, with its tile rate
=================== ===============================================================================

The workload run also gives the activity for power. Each counterexample of the
protocol models becomes a directed case in one of these runs. CI runs the
sign-off command's lock, design and bench checks, the flow through global
placement of the slice, the main partition, the early sign-off check on every level, and a
floorplan check that holds the placed design to the utilization, keep-outs,
pin sides, macro orientations, scan chains and routing layers above.

13 Kit update by ECO
====================

After closure the kit update bans the xp33 drive of every cell in all Vts and
every SLVT flop and latch. It also raises wire capacitance by 10% on M1 to M4
and by 6% on M5 to M7. A script derives the updated Liberty and RC rules from
the installed kit into the build folder.

Eighteen complex functions (A2O1A1I, AOI32, AOI33, AOI222, OAI333 and others)
exist only at xp33 drive, and every other xp33 cell's replacement is about
twice as wide, so in-place replacement would move neighbours. The frozen design
is therefore synthesized with the platform's bar on every xp cell (``*xp*``
and ``*x1p*``) already in place. SLVT flops and latches are swapped for their LVT equivalents,
which share the footprint.

The ECO is a script on the frozen routed databases of both levels, which make
rebuilds from the unchanged RTL and scripts. It swaps the banned instances,
repairs timing under the new RC with every other instance locked, and reroutes
incrementally. Any RTL or test change is a patch in ``eco/`` that make applies
to a copy. The ECO has its own sign-off configuration for each level with the
same limits and a ``[frozen]`` table, which holds placement and lists every
resized or inserted instance under ``except`` with its reason. It must show
that no banned instance remains at any level and that every other instance
keeps its location. The slice ECO is one database, so it applies to all eight
placements.
