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
and hold is also closed at the fast corner. The hierarchy has two levels. The
slice is hardened once and placed eight times, and the top holds the slices and
its own logic flat. The levels are listed below with the plan's cell estimate
and the latest synthesized count.

========= ============= ========================== ========== ========== ================== ==========
Level     Module        Sign-off configuration     Estimate   Synthesis  Run                Macros
========= ============= ========================== ========== ========== ================== ==========
slice     ``vbw_slice`` ``signoff/vbw_slice.toml`` 26,000     71,172     ``slice_route_03`` 11 SRAMs
top       ``vbw_top``   ``signoff/vbw_top.toml``   12,000     29,596     ``top_route_07``   8 slices
========= ============= ========================== ========== ========== ================== ==========

The slice synthesis maps to LVT, RVT and SLVT cells at SS and includes the
buffers that ABC inserts. It has 10,493 flops and 8,608.5 um2 of cells
(slice_route_03). In slice_place_03 it had 10,401 flops and 9,203.3 um2 with
scan flops, and SLVT cells are 19.2% of the total at synthesis and 13.9% after
placement. The lanes (three 37-bit plane sums per lane, with operands
replicated for each group) and the 8-entry input FIFO of 201-bit tiles are its
largest parts. The top's own logic is synthesized with the slices as black
boxes. It has 11,439 flops (top_route_07), most of them in the two-entry buffers of the
eviction merges and in the L2 write FIFO, and 65 clock gates. ``top_place_02``
placed 36,680 cells of the top's own in 6,521.2 um2.

Both counts are departures from the estimates. The slice is 2.7 times its
estimate and above the 52,000 cells that its limits file plans. The top's own
logic is 2.5 times its estimate at synthesis and 3.1 times after placement,
above the 24,000 cells that its limits file plans. The sign-off size check
allows 1.5 times the planned cells, buffers and ties aside. Clock tree, hold and timing repair still add cells to both.
At synthesis the block comes to 8 x 71,172 + 29,596 = 598,972 cells and 88 SRAM
macros, against about 220,000 instances in the requirements.

1.1 Cells by unit
-----------------

The figures of this section come from ``flow/checks/unit_cells.tcl``
(``make unit-cells``) at commit ``651026d``, which synthesizes each level with
the settings of its flow but keeps every unit as a module of its own until the
count. They are synthesis counts before placement, without scan flops, clock
tree, hold buffers or repair. Cells and area are those of standard cells with
their Liberty area at SS, the flops are part of the cells, and the share is of
the level's standard-cell area. Clock gates, lanes and merge buffers are
counted in the unit that holds them.

The slice's units are listed below. Each SRAM wrapper is counted in its own
row, also where it sits inside ``vbw_tag_pipe`` or ``vbw_raw_store``.

================================ ==================== ========= ======= ====== ========== ======
Unit                             Module               Instances Cells   Flops  Area (um2) Share
================================ ==================== ========= ======= ====== ========== ======
slice edge, SRAM requests        ``vbw_slice``        1         1,924   622    288.8      3.0%
input FIFO                       ``vbw_tile_in``      1         4,790   1,677  771.2      8.0%
hazard check                     ``vbw_hazard``       1         697     72     81.9       0.8%
tile cache tags and lookup       ``vbw_tag_pipe``     1         6,243   718    700.4      7.2%
depth-test lanes (16 lanes)      ``vbw_depth_lanes``  1         38,278  4,377  4,563.0    47.1%
tile encoder                     ``vbw_tile_encoder`` 1         3,915   698    501.2      5.2%
raw store                        ``vbw_raw_store``    1         5,362   811    657.6      6.8%
eviction packer                  ``vbw_evict_packer`` 1         9,280   402    940.8      9.7%
fill                             ``vbw_fill``         1         6,923   60     678.9      7.0%
slice control                    ``vbw_slice_ctrl``   1         1,754   370    223.7      2.3%
record SRAM wrappers             ``vbw_sram_256x128`` 2         526     258    87.7       0.9%
mask and raw row SRAM wrappers   ``vbw_sram_256x64``  8         1,080   520    179.2      1.8%
tag SRAM wrapper                 ``vbw_sram_256x32``  1         71      33     11.7       0.1%
total                                                           80,843  10,618 9,686.1    100%
================================ ==================== ========= ======= ====== ========== ======

Kept apart, the slice's units come to 13.6% more cells and 12.5% more area
than the flow's flat netlist of ``slice_route_03`` (commit ``111479e``, with the
same RTL and synthesis inputs), which has 71,172 standard cells, 10,493 flops
and 8,608.5 um2. Before ABC the two runs differ by less than 1% in generic
cells, and ABC then maps each unit alone, for that unit's own best delay. The
depth-test lanes alone take 47.1% of the area, and their 38,278 cells exceed
the requirements' estimate of about 26,000 cells for the whole slice. The
eviction packer, input FIFO, tile cache tags, fill and raw store follow with
6.8% to 9.7% each.

The top's own units are listed below. ``vbw_cdc_status`` holds only its three
synchronizers, which are counted with those of the other crossings and of the
three ``vbw_reset_sync`` under ``vbw_sync``.

================================ ==================== ========= ======= ====== ========== ======
Unit                             Module               Instances Cells   Flops  Area (um2) Share
================================ ==================== ========= ======= ====== ========== ======
raster input                     ``vbw_rast_in``      1         1,564   615    275.3      5.5%
tile distributor                 ``vbw_distributor``  1         1,722   472    239.5      4.8%
fast clear                       ``vbw_fast_clear``   1         496     18     48.8       1.0%
core control                     ``vbw_core_ctrl``    1         127     22     15.7       0.3%
spine nodes, fill return         ``vbw_spine_node``   4         3,991   1,927  662.2      13.1%
eviction and fill-request merges ``vbw_spine_merge``  8         17,604  6,608  2,955.4    58.6%
L2 port                          ``vbw_l2_port``      1         4,042   1,466  640.1      12.7%
AHB-Lite slave                   ``vbw_ahb_slave``    1         217     10     20.5       0.4%
registers                        ``vbw_csr``          1         602     95     78.5       1.6%
command crossing                 ``vbw_cdc_command``  1         38      6      4.6        0.1%
configuration crossing           ``vbw_cdc_config``   1         417     196    77.2       1.5%
synchronizers                    ``vbw_sync``         12        48      24     8.7        0.2%
top module's own cells           ``vbw_top``          1         152     0      14.4       0.3%
total                                                           31,020  11,459 5,040.8    100%
================================ ==================== ========= ======= ====== ========== ======

Kept apart, the top's units come to 4.8% more cells and 3.8% more area than
the flow's flat netlist of ``top_route_05`` (commit ``053f309``), which has
29,596 standard cells, 11,439 flops and 4,857.6 um2. ``make top-synth`` at
commit ``651026d`` writes the same netlist. The eight merges with their
two-entry buffers take 58.6% of the area, and their 17,604 cells exceed the
requirements' estimate of about 12,000 cells for all of the top's own logic.
The spine nodes and the L2 port take about 13% each.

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

``rst_core_n`` is asserted and released asynchronously at its pin, and
``rst_fabric_n`` is asserted asynchronously and released synchronously to
``clk_fabric`` (integration notes, section 4). Both pass a two-flop
synchronizer (``vbw_reset_sync``) in their own domain. Every flop then uses a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. A second
synchronizer of ``rst_fabric_n`` in ``clk_core`` resets the core half of the
command handshake.

Each spine node registers the synchronized core reset (``slice_rst_n``) and
drives the ``rst_n`` of the two slices in its column. The slice registers it
again at its edge (``rst_edge_n``), so the slices leave reset two ``clk_core``
cycles after the top's core side. The four node registers are fed in parallel
from the synchronizer rather than chained. A chain would hold the far slices
in reset up to four cycles longer than the distributor, and with a reset of
three cycles a late tile credit from such a slice could reach a distributor
that had already restored its counters.

The four core-side ready and valid outputs are forced low by the ``rst_core_n``
pin itself. The AHB outputs are forced to an idle OKAY by the ``rst_fabric_n``
pin, and ``ahb_hreadyout`` stays low until the synchronized fabric reset ends.
What each port does during and after each reset is given in the interface
specification, section 8.

The fabric side still takes a transfer made while ``rst_fabric_n`` is low,
until the synchronized reset reaches it two edges after the address phase. No
effect of such a transfer may outlast that edge. A register write is
overwritten there by the reset, the held configuration is not loaded while
the synchronized reset is asserted, and a COMMAND write raises its request at
that edge at the earliest, where the reset cancels it. The pin itself reaches
no flop but the first stage of its two synchronizers. The core half of the
command handshake ignores a request that is still high when its own copy of
the fabric reset ends, because that request was raised before the reset and
its answer has been cleared.

Inside the slice, ``rst_n`` passes one edge register, like every other slice
input, before it reaches the synchronous resets of about 10,000 flops
(section 11).

4 Top
=====

4.1 Units
---------

The top's own logic sits in a horizontal spine between the two rows of slices.
All core-side logic runs on ``clk_core``. The AHB slave, the register file and
the fabric halves of the three crossings run on ``clk_fabric``. The units are
listed below.

======================== =============================================================================
Unit                     Function
======================== =============================================================================
``vbw_rast_in``          input register and two-entry skid buffer for the 203 used bits of a tile, ``rast_ready`` from a flop
``vbw_distributor``      source select (raster, clear, flush marker), head register, 8 credit counters
``vbw_fast_clear``       walks the clear rectangle and issues one clear tile per cycle
``vbw_core_ctrl``        32-cycle hold and ``core_ready``, accept or refuse, command sequence
``vbw_ahb_slave``        AHB-Lite slave on ``clk_fabric``, error rules, wait states for COMMAND writes
``vbw_csr``              registers on ``clk_fabric``
``vbw_cdc_command``      four-phase command handshake with one-hot request and answer lines
``vbw_cdc_config``       held configuration, reload handshake, core configuration copy
``vbw_cdc_status``       three synchronizers for STATUS
``vbw_spine_node``       one per column: tile stage, credit and flush return, merges, return stages, slice reset
``vbw_spine_merge``      three input buffers, weighted round robin with a registered grant, downstream credit counter
``vbw_merge_buffer``     two-entry buffer with clock-gated entries and credit return
``vbw_l2_port``          4-entry write FIFO with the slice of each beat, 2-entry read request queue, response register
======================== =============================================================================

Every single-bit crossing uses the synchronizer ``vbw_sync``. The only
multi-bit crossing is the 95-bit held configuration (``L2_BASE``,
``CLEAR_DEPTH``, ``CLEAR_ID`` and ``CLEAR_RECT``). The core samples it only
after it sees the synchronized request or acknowledge that froze it. 66 clock
gates cover every buffer entry, every 201-bit and 256-bit stage register, the
raster input register, the write FIFO entries, the response register and both
configuration copies.

No ready signal crosses the die in one cycle. Tiles are delivered with
end-to-end credits. The distributor holds one credit for each entry of each
slice's input FIFO, and the spine stages between are plain registers that
always advance. Tiles for column 0 pass through the stage of node 1, and tiles
for column 3 through that of node 2, so no hop is longer than one column pitch.

Eviction beats and fill requests flow east to ``vbw_l2_port``. Node k merges
three inputs (the node to its west, its north slice and its south slice) by a
weighted round robin. It keeps the west input for up to 2k grants in a row and
then grants north and south once each, which gives every slice an equal share
of the write port under saturation. When the preferred input is empty, the
grant goes to the next requester in that order. The grant is a register,
decided one cycle ahead from the next state of the buffers, the pointer and the
credit count, so the output multiplexer is selected straight from flops and
the grants are the same, cycle for cycle, as those of a decision from the
current state. Each merge passes its output straight into the next node's
buffer, and the pop of that buffer is the next node's grant register, so every
path crosses exactly one node spacing between registers. Only one 256-bit
eviction bus runs in each spine segment.

Fill responses and eviction acknowledges travel west, one register stage per
node, and each node decodes its two slices from the tag or the acknowledge's
slice field. The write FIFO records the slice of each beat and returns
``evict_ack`` to it once the L2 write port accepts the beat. The head of the
write FIFO is an output register, so ``l2w_addr`` and ``l2w_data`` come
straight from flops. The read port has a two-entry request queue, which takes
one request per cycle over its two-cycle credit loop. Both form the L2 address
from the core's copy of ``L2_BASE``, which a command can change while an
eviction or a fill is still sending. Beat 0 of each job takes the copy as it
enters the port, and the port keeps that value in a 7-bit register per slice
for each direction (112 flops), from which the later beats of the job take it.
This works because beat 0 leads every eviction and every fill, a slice runs one
job at a time in each direction, and the spine keeps the order of one slice's
beats. The choice adds a multiplexer to the 7 base bits of the entry path and
no cycle, so the write port still takes one beat per cycle.

4.2 Paths
---------

The register stages of each top path are listed below for an uncontended
transfer. Edges are counted in ``clk_core`` cycles, and column k is spine
node k.

============================ ======================================================== ===============================================
Path                         Registers                                                Latency
============================ ======================================================== ===============================================
raster pin to slice          input register, head, distributor output, node 1 or 2    4 edges after the transfer
                             stage, slice-edge register, and node 0 or 3 stage for    (columns 1, 2) or 5 edges (columns 0, 3)
                             the end columns
tile credit to distributor   node stage, pass stage for the end columns, distributor  usable 3 cycles after the slice's pulse
                             input register, counter                                  (columns 1, 2) or 4 cycles (columns 0, 3)
flush done to core control   node stage, pass stage for the end columns               1 or 2 edges
eviction beat to L2          one 2-entry buffer per node from k to 3, write FIFO      ``l2w_valid`` 2 edges after the slice's beat
                                                                                      (column 3) to 5 edges (column 0)
fill request to L2           as for eviction beats, then the read request queue       as for eviction beats
fill response to slice       response register, one stage per node going west         2 register stages (column 3) to 5 (column 0)
evict acknowledge to slice   acknowledge register, one stage per node going west      2 register stages (column 3) to 5 (column 0)
core reset to slices         synchronizer, one register per node                      slice logic two cycles behind the top
============================ ======================================================== ===============================================

4.3 Credits
-----------

Every link between the slices, the spine and the L2 port runs on credits. The
counts and loops are listed below. The two slice-side loops are seen from the
slice. They include the slice's own output stages and the register of the
returned credit at the slice edge.

================================== ======= ============================================ ====================================
Credit                             Count   Loop                                         Rate
================================== ======= ============================================ ====================================
distributor to slice input FIFO    8       slice time plus 6 cycles (columns 1, 2)      1 tile per cycle over all slices
                                           or 8 cycles (columns 0, 3)
slice eviction beats to node       2       7 cycles from packer issue to reuse          2 beats per 7 cycles per slice
slice fill requests to node        2       5 cycles from request to reuse               2 requests per 5 cycles per slice
west node to merge buffer          2       2 cycles                                     1 beat per cycle
node 3 to L2 write FIFO            4       2 cycles                                     1 beat per cycle
node 3 to read request queue       2       2 cycles                                     1 request per cycle
================================== ======= ============================================ ====================================

The slice time is 15 cycles for a compressed hit, so a tile credit returns
21 to 23 cycles after it was spent, and the 8 credits cover a slice's rate of
one tile per 4 cycles. A slice alone writes back at most 2 beats every 7
cycles, which raw lines reach, so raw write-backs saturate the write port only
when four or more slices evict at once. A one-plane line takes about 10 cycles
of the walk and a two-plane line 11 (section 5.10). The two slice-side loops are derived from the RTL and have not been
measured.

4.4 Command and configuration
-----------------------------

The AHB slave checks a COMMAND value in the data phase. It then waits at least
one more cycle and until the command channel is idle, raises a clear or a flush
request on one of two one-hot lines, held until the answer, and loads the held
configuration from the registers at the same edge. The core sees the request through ``vbw_sync`` and answers in one
cycle with ``accept`` or ``refuse``, held until the request falls. It does not
answer while ``core_ready`` is 0. The fabric sees the answer through
``vbw_sync``, drops the request and returns OKAY or ERROR. If it sees
``core_ready`` fall while it waits, it withdraws the request and returns ERROR.
The channel counts as idle again once both answer lines have been low for 3
``clk_fabric`` cycles. That quiet time keeps a late answer to a withdrawn
request from being taken as the answer to the next one.

An accepted command loads the core's configuration copy from the held
configuration, sets ``clear_busy`` or ``flush_busy`` and closes the raster link
at the edge that ends the acceptance cycle, so a tile taken in that cycle is
ahead of the command. The core waits until the raster input register, the
skid buffer and the head register are empty. A clear then walks its rectangle
through the distributor and ends when the last clear tile has left the head
register. A flush sends one marker to each slice in slice order, each with
that slice's credit, and ends when all eight ``flush_done`` pulses have
arrived.

After every core reset the core reloads its copy. It waits until the reload
acknowledge is low, raises ``reload_request``, samples the held configuration
when it sees the acknowledge, drops the request and is done when the
acknowledge falls. The fabric acknowledges only out of its own reset and loads
the held configuration as the acknowledge rises. ``core_ready`` needs both the
32-cycle hold after the synchronized reset and a completed reload.

5 Slice
=======

5.1 Units
---------

The slice has the parameter ``LANES``. Only ``LANES`` = 16 is implemented, as
four lane groups of four lanes working through four batches of 16 pixels on a
fixed schedule. The requirements accept 8 to 16 lanes, but fewer than 16 break
the latency and throughput targets (review items R8 and R10), so other values
are not supported. This is a departure from the requirements.

Every slice port except ``clk`` and ``scan_en`` is registered at the
slice edge, and every SRAM output is registered in its wrapper before any logic
reads it. Control flops use the synchronous reset ``rst_n``. Wide data
registers have no reset and sit behind 55 clock gates. The units are listed
below.

====================== ==========================================================================
Unit                   Function
====================== ==========================================================================
``vbw_slice``          slice-edge registers, SRAM request multiplexing
``vbw_tile_in``        8-entry input FIFO with tail, issue and retire pointers, bypass, credit pulse
``vbw_hazard``         4-entry table of tiles in flight, forward and bypass selects
``vbw_tag_pipe``       tag macro, 4-way lookup over 4 cycles, valid flops, true LRU, victim choice
``vbw_depth_lanes``    4 lane groups with replicated operands, 16 copies of ``vbw_lane``
``vbw_lane``           plane sums, clamp, compare, 4-entry winner bank
``vbw_tile_encoder``   base and tile registers, format rule, write register, raw record
``vbw_raw_store``      7 row macros, slot free list, slot owner table, reserve pointer, row merge
``vbw_evict_packer``   beat sequence, raw word gearbox, output register, pending-eviction table
``vbw_fill``           fill requests with credits, unpacking of fill beats into the macros
``vbw_slice_ctrl``     stage tracking, issue and grid, cancels, retire, miss, raw, flush, reserve
``vbw_sram_*``         macro wrappers with separate read and write requests, write-through read register
====================== ==========================================================================

5.2 Pipeline
------------

A tile enters the slice-edge register at edge 0, and edge n is the n-th
``clk_core`` edge after it. A tile issued at edge 1 is in pipeline stage s
from edge s. The steps of an uncontended compressed hit are listed below.

========== ==========================================================================================
Edge       Step
========== ==========================================================================================
0          tile registered at the slice edge
1          tile issued, from the FIFO or past it when the FIFO holds nothing unissued, tag way 0 read
1 to 5     tag ways 1 to 3 read at edges 2 to 4, way w registered at edge w + 2 and compared next
6          hit and way registered, reads of record A, record B and mask sampled
7          record, mask and line state registered, tile plane, coverage and function registered from the FIFO
8          operands loaded into the register of each lane group
9 to 12    lane stage A of batch k (pixels 16k to 16k+15) at edge 9+k, operand select and plane sums
10 to 13   lane stage B of batch k at edge 10+k, clamp, compare, winner into winner bank entry k
10         encoder base register loaded from the record registers, tile register from the FIFO
14         format decided in the cycle from 13 to 14, record assembled in the write register
15         record A, record B and mask written, tile retired, LRU updated
========== ==========================================================================================

The hazard check is made in the cycle before issue. The record is written 15
cycles after acceptance, within the specified 17, and ``tile_credit`` is
asserted in the cycle after the write. With eight lanes the lane stages alone
would end at cycle 16 and leave a slice no spare cycle for misses.

5.3 Issue and slot grid
-----------------------

A tile issues only while the slice control is idle, that is while no miss,
turn-raw, flush or reserve sequence runs. A tile on a raw line does not stop
issue, but it throttles it (section 5.7). A two-bit phase counter runs freely. An issue
into an empty pipeline (no tile in stages 1 to 14) sets it to 1, which restarts
the grid, so an uncontended tile never waits. Otherwise a tile issues only at
phase 0, that is 4, 8 or 12 cycles after the last issue. Record reads then fall on
phase 2 (edge 6) and record writes on phase 3 (edge 15), so a read and a write
never meet on the single-port record and mask macros.

The tag macro reads way 0 of the candidate in every idle cycle that has one,
so the read does not wait for the issue decision. Ways 1 to 3 are read on the
three cycles after an issue, which the grid keeps free of the next issue. The
valid bits of all 256 lines are flops, and the tag macro is written only when a
miss allocates a line. Fills, evictions and the turn-raw rows use the macros
only while issue is stopped. The raw row engine uses only the row macros, and
the record write of a raw-line tile waits one cycle when it falls on a record
read (section 5.7).

5.4 Hazards and forwarding
--------------------------

The hazard table holds the address and stage of up to four tiles in flight,
from issue to stage 14. In the cycle before issue the candidate's address is
compared with every entry. Tiles enter the pipeline on the slot grid, so the
tiles in flight are then at stages 4, 8 and 12, one, two and three slots ahead
of the new tile. The youngest of them with the same address decides where the
new tile takes the stored record from, as listed below.

====================== ======== =============================================== =============================
Same address as        Stage at Stored record, mask and line state              Older tile's record write
                       compare
====================== ======== =============================================== =============================
tile one slot ahead    4        winner banks and write register (forward)       at edge 11 of the new tile
tile two slots ahead   8        that tile's record write, taken into the read   at edge 7, with the read
                                registers (bypass)                              registers
tile three slots ahead 12       record read                                     at edge 3, before the read
no tile in flight               record read
====================== ======== =============================================== =============================

A forwarded tile reads the stored depth of its pixels in each lane from the
lane's own winner bank entry, which still holds the older tile's winner, and
the encoder takes its base (format, planes, IDs and mask) from the write
register. A bypassed tile reads the record, mask and line state at its edge 6
like any other tile. Its read registers load at edge 7, the edge at which the
macros take the older tile's write, and they then load the write data instead
of the macro output. When the older tile writes nothing, because no pixel
passed, they load the macro output, which is then current. From there the
tile runs as a tile without a match. The lanes evaluate the stored planes,
the encoder loads its base from the read registers at stage 9, and stage 7
sees the line state written by the older tile. That state is never raw,
because the older tile has passed stage 7 as a compressed tile.

No compressed tile waits for an address match, and the table has no stall.
Compressed tiles therefore enter every 4 cycles, whatever their addresses.
The three stages hold only on the slot grid, which an assertion checks
whenever a tile enters. A source tile that leaves the pipeline takes its
followers with it: a miss at stage 6, a leave at stage 7 and a turn to raw at
stage 13 each cancel every younger tile, which is replayed and compared
afresh.

Both selects are registered as the tile enters stage 1 and travel with it. At
the read registers the bypass select is gated by the write condition of the
tile at stage 14, which comes from flops. The compare cycle holds a 13-bit
equality per entry, an AND with a one-hot stage decode and a four-input OR,
and the decision to start a tile does not wait for it. The bypass adds a
two-input multiplexer in front of the read registers and nothing after them.

A cancel removes the entries of every tile that it takes out of the pipeline,
so a tile that leaves at stage 7 for the park of section 5.7 has no entry. A
later tile on its line is not ordered by the table. It is ordered by the
address compare of section 5.7 instead.

5.5 Replay
----------

A tile stays in the input FIFO from arrival until it retires, that is until its
record is written, until it finishes with nothing to write, or until its last
raw row is written. Only then does it return its credit. A flush marker retires
when its flush ends. A cancelled tile is issued again from the FIFO by moving
the issue pointer back. The 8 entries cover the four tiles in flight and the
credit round trip through the spine (section 4.3).

5.6 Cancels
-----------

Five events take tiles out of the pipeline. Their effects are listed below.

================== ============================== ========================= ============== ============================================
Event              Detected                       Cancels                   Issue pointer  Then
================== ============================== ========================= ============== ============================================
tile turns raw     encoder decision, 13 to 14     younger tiles (stage 12   tile + 1       the tile stays, raw rows from the winner
                                                  and below), the park                     banks
one-plane tail     tail assembly of a raw tile    the engine's tile, or     that tile      the tiles are issued again and read the
                   whose pixels all passed, the   else the parked tile,                    one-plane record
                   tile in the engine or the      and every younger tile
                   park on its line
raw line           stage 7, stored format raw,    the tile and younger      tile + 1       the tile enters the park, also while the
                   tile not forwarded, not held                                            engine runs and behind a tile on its own
                   back (section 5.7)                                                      line, and issue goes on
behind a raw tile  stage 7, a raw-line tile held  the tile and younger      the tile       the tile is issued again
                   back, any other tile with an
                   address match, or any other
                   tile while a tile is parked
                   or in the engine
miss               stage 6                        the tile and younger      the tile       drain, miss sequence, replay
================== ============================== ========================= ============== ============================================

The oldest event wins. The rows "raw line" and "behind a raw tile" never name
the same tile, because a raw-line tile that is not held back always enters the
park, whether a tile is parked or in the engine or not. The issue throttle
of section 5.7 keeps the park free or being emptied in that cycle. A one-plane
take-out never meets a turn-raw cancel, because it follows count 15 of the
engine, and no tile is in stages 8 to 14 while the engine runs. It names an
older tile than any tile at stage 7. A cancel that arrives while the slice drains for an earlier one comes
from an older tile, so its task replaces the pending one. A tile that leaves at stage 7
during a drain, and a one-plane take-out during a drain, end the drain, because
the rewound issue pointer issues the missing tile or the flush marker again,
and the reserve is asked for again at the next issue. The address match is
defined in section 5.7. Its term alone never sends a tile back: a tile that
matches a raw tile's line and takes no record write has read a raw record and
is a raw-line tile, a tile that takes a record write never matches (design
review, item S3), and a forwarded tile is killed when the older tile it
forwards from parks or is held back. The term is kept as a guard.

In the turn-raw cycle the cancel also gates the winner-bank write of the tile
at stage 9, together with the compare stage that tile already has in flight,
and it blocks the reload of the encoder base register by that tile. The banks,
the write register and the tile register therefore keep the raw tile's data.
Without the gate the younger tile would overwrite bank entry 0, which holds
rows 0 and 1 of the raw tile (model case M4).

5.7 Raw sequences
-----------------

A tile that turns raw writes its record at edge 15 as a raw record (the lowest
free slot, dirty set, format 2), while the write register keeps the base
planes, IDs and the source of every pixel. Row r is then written at edge
16 + r, for edges 16 to 23, from winner bank entry r/2, half r mod 2. A pixel
that passed takes the tile's ID, and any other pixel takes ID 0 or ID 1 of the
base according to its source. The tile retires with its last row, and issue
resumes at edge 25. The pipeline model wrote these rows at cycles 14 to 21, so
the RTL writes them two cycles later than modelled.

A tile on a raw line leaves the pipeline at stage 7 and enters a one-entry
park with its FIFO index, line, 13-bit tile address, raw slot and dirty bit,
because the record registers move on to the younger tiles. The younger tiles
are issued again, and the controller stays idle. The raw row engine takes the
parked tile when the engine is idle or at its count 15 and no tile is in
stages 8 to 14. It runs 16 counts. The tile stays in the input FIFO until it
retires.

At count 0 the FIFO read port serves the engine's tile by its FIFO index. The
tile's plane, coverage and compare function are loaded into the tile operand
registers, and its plane and ID into the encoder tile register. At count 1 the
lane operands are loaded from the tile operand registers. A younger tile at
stage 6 or 7 in these counts leaves at stage 7 and never uses them. Rows 0 to
3 are read at counts 0 to 3, evaluated 8 pixels a cycle through both lane
stages into winner bank entry 0, and written back at counts 4 to 7. Rows 4 to
7 follow at counts 8 to 15, so a read and a write-back never meet on the row
macros. The merged row takes the new depth and the tile's ID where the pixel
passed, and the stored pixel elsewhere. The stored IDs are delayed two cycles
to meet the lane results.

After count 15 the slot, the line, the tile address, the dirty bit and two
pass flags (any pixel passed, every pixel passed) move to a tail register. In
the next cycle the encoder assembles the record in its write register from the
tail and from the encoder tile register. When the engine runs back to back,
that cycle is count 0 of the next raw tile, which reloads the tile register at
its end, after the record has been taken. The record is written one cycle
later, together with the FIFO retire and the LRU update, and ``tile_credit``
is asserted in the cycle after. The write waits one more cycle when a tile is
at stage 5 then, because its record read would meet the write. The tail stays
occupied until its write cycle.

The macros have no write mask, so the tail writes record A, record B and the
mask together. Its three outcomes are listed below.

============== ============================================== ============== =====================
Pixels passed  Record A                                       Record B, mask Raw slot
============== ============================================== ============== =====================
some, not all  format 2, dirty, raw slot, bits 119:0 zero     zero           kept
all            format 0, dirty, the tile's plane and ID       zero           freed with the write
none           not written                                    not written    kept
============== ============================================== ============== =====================

A tile with no passing pixel still retires, updates the LRU state and returns
its credit in the tail's write cycle, and the line keeps its dirty bit.

The next tile's lookup and record read run under the current tile's rows. The
rules below keep that safe.

* A raw-line tile that reaches stage 7 enters the park, also while a tile is
  parked or in the engine, unless it is held back (below).
* Every other tile that reaches stage 7 while a tile is parked or in the
  engine leaves the pipeline and is issued again from itself. A compressed
  tile therefore never passes a raw tile, and the lanes and encoder belong to
  the engine while it runs.
* The address match compares the 13-bit tile address at stage 6 with the
  parked tile, the tile in the engine and the tail, and is registered. The
  three registers cover a line from the park to its record write without a
  gap, because each hands its tile on in one cycle and the tail write never
  falls on a stage-5 read. A tile with a match read its record before the
  raw record write. Any tile with a match that is not a raw-line tile leaves
  at stage 7 and is issued again.
* A raw-line tile with a match parks behind the older tile on its line and
  runs after it in the engine. Its stale record still gives the right line,
  format and slot, because a raw tile whose pixels pass only in part, or not
  at all, leaves the line raw on the same slot. Its stale dirty bit may be
  clear, but its own tail sets dirty when any pixel passes and writes nothing
  otherwise, so the line keeps the older tile's dirty bit.
* A raw-line tile is held back, that is it leaves at stage 7 and is issued
  again, when its match is with a tail whose pixels all passed, or with the
  engine in count 15 when the tail that follows in the next cycle has every
  pixel passed. Such a tail turns the line into one plane and frees its slot.
* In the assembly cycle of a tail whose pixels all passed, a tile in the
  engine on the tail's line is taken out together with the park and every
  tile in stages 1 to 7, and the FIFO is rewound to it. That cycle is its
  count 0, in which only row 0 has been read and nothing written. Otherwise
  a parked tile on the tail's line is taken out with every tile in stages 1
  to 7, and the FIFO is rewound to it. The two line compares (engine against
  park, and engine against the stage-7 tile) are made in count 15 of the
  tail's tile and registered. No issue is made in the assembly cycle while
  either compare is true, whatever the tail's result. The tiles are issued
  again and read the one-plane record. A tail that leaves the line raw, or
  writes nothing, takes nothing out.
* The engine runs one tile at a time, so a tile on the line of the previous
  one needs no row forwarding. Its reads of rows 0 to 3 at counts 0 to 3
  come 12 cycles after the older write-backs at counts 4 to 7, and its reads
  of rows 4 to 7 at counts 8 to 11 come 12 cycles after those at counts 12 to
  15. The engine and the tail read and write rows and records only on a slot
  that is occupied and owned by their line, which the raw store asserts.
* While the engine runs, issue waits as long as a tile is in stages 1 to 6,
  so only one tile at a time is there. While a tile is parked, issue waits
  until the engine is at count 8 or later. The issue decision can then be
  made in count 8 at the earliest, the tile is at stage 1 in count 9, and it
  reaches stage 7 in count 15 or later, when the engine takes the parked
  tile. While a tile is parked and the engine is idle, issue waits. A
  raw-line tile at stage 7 therefore always finds the park free or being
  taken in that cycle, and an assertion checks it.
* A tile turning raw at stage 13 drops the park, since its rewind issues the
  parked tile again. It never meets the engine, because no tile passes stage
  7 while a tile is parked or in the engine. It never meets the tail either,
  which is written at most 3 cycles after count 15, before a tile that passed
  stage 7 after count 15 reaches stage 13. The drain of a miss, a flush or the
  reserve waits until the park, the engine and the tail are empty.

A core reset clears the park, the engine, the tail, the valid bits of every
line and the slot free list. The slot owner table has no reset, because it is
read only for an occupied slot. A reset during counts 4 to 15 can leave a
half-merged row in the row macros, which no valid line then points to.

The rates of one slice on raw lines are measured in the raw run
(``+test=raw``). Each stream sends 64 tiles to slice 0 back to back, on lines
that stay raw or one plane, and the rate is taken over the last 48 tiles. The
results are listed below.

========================================== ================= ==================================
Stream                                     Measured          Requirements
========================================== ================= ==================================
distinct raw lines                         16 cycles a tile  16
one raw line                               16 cycles a tile  16
one raw line twice, then another (A, A, B) 48 cycles for 3   48
raw-line and one-plane tiles alternating   32 cycles a pair  20 from the two rates, departure
========================================== ================= ==================================

On distinct lines, count 0 of a tile falls one cycle before the record write of
the previous one, the next tile issues at count 8 and parks at count 15, and
the engine takes it back to back. The sign-off goal on ``FIGURE
raw_cycles_per_tile`` holds this stream to 16.

Tiles on one raw line run at the same rate. The second tile matches the
engine at stage 6, parks behind the first tile and is taken back to back, so
its count 0 follows the first tile's count 15.

An alternating stream of raw-line and one-plane tiles takes 32 cycles a pair
against 20 from the two rates of the requirements, which is a departure.
The compressed tile passes stage 7 only once the engine is empty, 23 cycles
after the raw tile's count 0, and the next raw-line tile, issued 4 cycles
later, is taken by the engine only after the compressed tile has left stage
14. The testbench bounds the last three streams, so a slower RTL fails the raw
run.

5.8 Raw slot reserve
--------------------

The 32 raw slots are kept in a free list in flops, with the owning line of
each slot. A tile that turns raw or a fill that returns a raw tile takes the
lowest free slot. A line frees its slot when it leaves raw, when it is evicted
and when it is flushed.

Issue waits while fewer than 2 slots are free. The reserve counts claims, not
tiles in flight. A claim is a tile turning raw or a miss fill returning raw,
and each cancels every younger tile, so at most two are outstanding: an older
tile turning raw at cycle 13 and a younger tile already waiting in its miss. A
reserve of 1 fails on that pair (model case M2).

The tile replayed after its own fill may issue once below the reserve, because
its line either holds the slot that the fill took or the fill took none.
Without this exemption the reserve drain could evict the line just filled for
it (model case M3).

When the slice is idle with fewer than 2 free slots, and the tile replayed
after its own fill is not waiting for its exempt issue, it drains, steps a
round-robin pointer to the next occupied slot and evicts that slot's line. The
exemption is the only replay that holds off the drain. A tile rewound by a
cancel does not, so a tile turning raw while a tile is parked leaves the
reserve drain free to start once the turn-raw rows are written. The line is written back if it is dirty, then invalidated, and
its slot is freed.

5.9 Misses
----------

A miss blocks. The tile that misses at stage 6 cancels every younger tile and
waits until every older tile has retired. The miss sequence starts in the cycle
after the last older tile's record write at edge 15, never in the same cycle,
because the fill's record write would otherwise meet that write on the
single-port macros (model case M1).

The victim is the lowest invalid way, or else the LRU way of the set. The LRU
state is a matrix of pairwise ages per set in flops, updated when a tile
retires. A valid victim is evicted if it is dirty, and in any case it is
invalidated and its raw slot freed. The fill then writes both records (a
stored format of 3 is read as one plane, dirty clear, a new slot if raw), the
mask (zero unless two planes) and, for a raw tile, beats 2 to 15 into the row
macros. A tile with a full mask and compare function ALWAYS requests no fill
and starts from an all-zero one-plane record. The fill is not requested while
the pending-eviction table holds its tile address (model case M10). The tag is
then written, the valid bit set and the tile replayed, now as a hit. Because
lookups are serialized and a miss drains the pipeline, no tile in flight can
hold the victim way.

A fill requests beats 0 and 1 first and beats 2 to 15 only after beat 0 has
returned a raw record. The slice accepts a response beat in any cycle, because
a fill runs only with the pipeline drained and writes each beat straight into
the macros.

5.10 Evictions and flush
------------------------

A line eviction reads the tag and the record (2 cycles) and starts a packer job
if the line is dirty. It waits until the packer has issued every beat, so that
the record and row read registers stay stable, and then invalidates the line
and frees its raw slot. The packer sends beat 0 for one plane, beats 0 and 1
for two planes and beats 0 and 2 to 15 for raw, one per cycle while it holds a
credit, through three register stages to ``evict_valid``.

The pending-eviction table has 4 entries in send order. Each entry holds a tile
address and counts the beats sent against the ``evict_ack`` pulses, which go to
the oldest entry. It is freed when its count reaches zero after the job's last
beat. A job waits for a free entry and for the previous job's last beat.

A flush marker is taken at issue. The slice drains and then walks all 256
lines in two cycles a line. Every valid line on the way goes through a line
eviction, which writes it back if it is dirty and invalidates it. It then
clears every valid bit and raw slot, and ``flush_done`` pulses and the marker
retires once the pending table is empty and the packer idle.

5.11 Raw word addressing
------------------------

The raw area of a tile is 56 words of 64 bits. Word w is bits 64w+63 to 64w of
the 3584-bit concatenation of beats 2 to 15 (interface specification, section
6.1). Word w is stored in row macro w mod 7 at address slot x 8 + w/7, with
integer division. Raw row r of the L2 layout is then words 7r to 7r+6, held at
one address (slot x 8 + r) in all seven macros, which the raw row engine reads
and writes as one 448-bit row. A beat carries four consecutive words, which
always fall in four different macros, so a fill writes and an eviction reads
one beat per cycle with an address for each macro and no 448-bit row buffer.
This per-word addressing is the 448-to-256-bit gearbox.

5.12 Assertions
---------------

The slice RTL carries immediate assertions in ``always @(posedge clk)`` blocks,
active out of reset and removed by ``chformal -remove`` before synthesis. They
are listed below.

======================== ======================================================================================
Module                   Checks
======================== ======================================================================================
every SRAM wrapper       a macro is never read and written in one cycle, the read register takes write data only
                         in the cycle after a read and with a write
``vbw_slice_ctrl``       a tile issued past the FIFO that writes its record at stage 14, with no rewind while it
                         was in the FIFO, does so at most 17 cycles after acceptance, no issue with a cancel, no
                         record read with a record write, a bypass only with the record write of the tile at
                         stage 14 on the line read at stage 5, no record read then, the turn-raw
                         state only with that tile at stage 14, no engine take with a turn-raw cancel, a raw
                         tile at stage 7 only with the park free or taken, the park, engine and tail empty during
                         the turn-raw rows, no tail still pending at count 15, no retire or LRU update of
                         another tile and no record read with the raw record write, the engine count flags
                         against the count, the parked tile taken at every count 15, a one-plane take-out
                         only at the engine's count 0, with stages 8 to 14 empty and no turn-raw cancel, no
                         tile of a one-plane tail's line in the park or the engine after its assembly
``vbw_tile_in``          no tile arrives at a full FIFO, no entry retires before it has issued
``vbw_hazard``           a free entry at every issue, no issue with a cancel, never forward and bypass together,
                         every entry at stage 4, 8 or 12 when a tile enters
``vbw_tag_pipe``         at most one way hits, one use of the tag macro per cycle, no issue while a lookup reads
``vbw_raw_store``        only a free slot is taken and only a used slot freed, one user of the row macros a
                         cycle, the engine rows and the tail's raw record write only on an occupied slot that
                         their line owns
``vbw_fill``             responses only during a fill and in beat order, a start only when idle, no request
                         for a tile that needs no fill
``vbw_evict_packer``     a job only when ready, an acknowledge only with a pending entry, at most 2 credits
======================== ======================================================================================

The 17-cycle check covers compressed tiles only. A raw-line tile leaves at
stage 7 and writes its record through the tail, so the check never sees it,
and a rewind anywhere in the FIFO takes every tile then waiting there out of
its scope. No latency bound is asserted for a parked tile. Its rate is
measured by the raw run (section 5.7).

6 Memories
==========

Each slice contains the macros below. Every macro sits behind a wrapper
(``vbw_sram_*``) with separate read and write requests. The macros have no
write mask, and read data is valid only in the cycle after a read, where a
clock-gated register captures it and then holds it.

=================== ======================= ===== ======================= =================================================
Memory              Macro                   Count Word address            Contents
=================== ======================= ===== ======================= =================================================
record A            ``fakeram_256x128``     1     line                    plane 0, ID 0, line state
record B            ``fakeram_256x128``     1     line                    plane 1, ID 1
select mask         ``fakeram_256x64``      1     line                    per-pixel plane select
tags                ``fakeram7_256x32``     1     line                    tag in bits 6:0
raw rows            ``fakeram_256x64``      7     slot x 8 + word / 7     words of the raw area (section 5.11)
=================== ======================= ===== ======================= =================================================

The line index is 4 x set + way. The fields of the stored words are listed
below.

=================== =========== ============================================================
Word                Bits        Field
=================== =========== ============================================================
record A            119:0       plane 0 and ID 0, as in bits 119:0 of L2 beat 0
record A            121:120     format: 0 one plane, 1 two planes, 2 raw
record A            122         dirty
record A            127:123     raw slot
record B            119:0       plane 1 and ID 1, zeros above
tag                 6:0         tag, zeros above
=================== =========== ============================================================

An eviction builds beat 0 as {8'b0, B[119:0], 6'b0, A[121:120], A[119:0]}. The
valid bits and the LRU state are flops.

7 Protocol models
=================

The fill and eviction ordering between a slice, the spine and L2, and the
slice's hazard pipeline, are model-checked in Murphi. The models, what they
leave out and what they found are described in the protocol models document
(``doc/models.rst``), and ``make model`` runs them outside CI.

The model runs added the four rules below, and the RTL follows them.

* The miss sequence starts after the last older record write (section 5.9,
  case M1).
* The raw reserve of 2 counts claims, not tiles in flight (section 5.8, case
  M2).
* The tile replayed after its own fill is exempt from the reserve once
  (section 5.8, case M3).
* The turn-raw cancel gates the winner-bank write of the tile at cycle 9
  (section 5.6, case M4).

The model also holds the raw park of section 5.7. A raw-line tile parks
behind a raw tile of its own address, and is held back or taken out when that
tile turns the line into one plane (cases M12 and M13). Three tiles on one raw
line meet in the park, so the model also shows that the issue throttle is
needed.

The forward and bypass selects of section 5.4 are also the model's rule. Each
counterexample is a testbench case, listed in the design review.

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

The cell area is that of the synthesis in ``slice_place_03``, 9,203.3 um2 with
scan flops. At 52% the core then needs (8,778.0 + 9,203.3) / 0.52 =
34,579.4 um2.

The nine 42-um macros form a row along the north edge. The tag macro stands at
the west end (MY, pins east), followed by the mask and the seven raw macros in
four back-to-back pairs. Each pair is placed MY then R0, so the pin edges of
both face a shared channel. The tag macro has a channel of its own, which gives
five pin channels. With channels of 9.9 um the row is 8.36 + 8 x 16.72 +
5 x 9.9 = 191.62 um long.

The core is made wider than the row needs, because the slice sets the spine of
the top (section 8.2). A 60-um spine needs a slice (60 - 5) / 2 = 27.5 um wider
than it is high, so the core width w solves w x (w - 27.5) = 34,579.4 um2,
which gives 200.21 um. It is rounded up to 200.448 um, a multiple of 0.432 um
(8 sites and 9 M5 tracks). The pin channels take up the extra width and become
(200.448 - 8.36 - 8 x 16.72) / 5 = 11.665 um wide. The floorplan check accepts
channels of 8 to 12 um.

Record A stands in the southwest corner (MY, pins east) and record B in the
southeast corner (R0, pins west), both flush with the core edges and facing the
lanes. Every macro has a 2-um halo, and the pin channels are kept free of
standard cells. At 52% the core is 34,579.4 / 200.448 = 172.51 um high. The
height is taken to the nearest multiple of 2.16 um (8 rows and 45 M4 tracks),
172.80 um, which holds the 84-um record, the 42-um row and their halos (130 um).
The starting utilization is then 17,981.3 / (200.448 x 172.80) = 51.9%, and
the die adds a 2.16-um margin on every side, 204.768 x 177.120 um. These are
the figures of ``slice_place_03``.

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
edge, centred between the two record macros, with ``clk`` at the midpoint. At
a pitch of 0.144 um on M5 the 771 pins take 111 um of the 163 um between the
record halos.

The outline follows the synthesized cell area until RTL freeze, when it and the
pin placement are fixed. Because the macro sizes come from abstract views, the
outline is an estimate until then. The outlines so far are compared below,
with the spine that each leaves in the 2:1 top. The spine is the rule of
section 8.2 for the first two rows and the top floorplan's figure for the
others.

============================== ========= ============ ================= =========== ============
Source                         Cells     Cells (um2)  Core (um)         Utilization Spine (um)
============================== ========= ============ ================= =========== ============
plan estimate                  26,000    3,900        187.49 x 131.76   51.3%       116
slice flow run 01              62,797    8,622.6      191.808 x 174.960 51.85%      38.7
``slice_place_02``             69,363    9,230.5      191.808 x 181.440 51.8%       27.0
``slice_place_03``             69,278    9,203.3      200.448 x 172.800 51.9%       60.75
============================== ========= ============ ================= =========== ============

8.2 Top
-------

The top is a 2:1 rectangle. The slices stand in two rows of four, with the north
row in R0 and the south row in MX, so all slice pins face a horizontal spine
between the rows. Slices in a row are 10 um apart (12 um at most), and a 10-um
margin runs round the edge.

For a slice die of w x h, a channel c and a margin m, the top is
W = 4w + 3c + 2m wide and H = W/2 high, and the spine between the slice rows is
H - 2h - 2m. With c = m = 10 um that is 2(w - h) + 5 um. The floorplan
script puts the slice pitch and the west margin on the 0.432-um grid and the
core rows on the 0.27-um grid. The channel and the west and east margins then
become 10.368 um, the south margin 10.26 um and the north margin 10.206 um. The
outline for the slice die of ``slice_place_03`` (204.768 x 177.120 um) is
derived below.

============================== ============================================= ============
Figure                         Derivation                                    Value
============================== ============================================= ============
column pitch                   204.768 + 10.368                              215.136 um
top width W                    4 x 204.768 + 3 x 10.368 + 2 x 10.368         870.912 um
top height H                   W / 2                                         435.456 um
spine                          435.456 - 2 x 177.120 - 10.26 - 10.206        60.750 um
spine by the rule              2 x (204.768 - 177.120) + 5                   60.30 um
spine rows                     (60.750 - 2 x 1.08 halo) / 0.27               217
============================== ============================================= ============

``top_place_02`` built this outline. Its floorplan stage asks 42.85 um of
spine for the 890 bus nets at 60% of the M4 and M6 tracks, and 25.50 um for
the grown cells, and both fit. The first, nearly square slice outlines left a
spine of 27 to 39 um, and a global-route probe of the 27-um spine in
``top_place_01`` ended with 18,181 overflows, so the slice was widened until
the spine reaches 60 um. The spine follows the slice outline until freeze.

The core reaches to 2.16 um inside the die edge, and its rows are cut around
the slices with a 1.08-um halo, so rows remain in the margin ring and in the
channels. Global placement keeps the top's logic in the spine, because
placement blockages cover the slice rows over the full width. The blockages
are lifted before repair, so port buffers, repeaters and the clock trunk stand
next to their pins (``top_place_03``: slew faults on port nets fell from 98 to
2, and the bound from ``rst_core_n`` to ``rast_ready`` went from -35.2 ps to
+20.5 ps).

The spine holds every top unit and carries the slice buses. The distributor,
fast-clear sequencer, AHB and CDC logic sit at its centre, the L2 port at its
east end, and one spine node under each column at the column's centre line.
Slice s stands in column s mod 4 from the west, in the north row for s < 4.
The top floorplan stage stops if the synthesized cells, grown by 35% for
repair, clock tree and hold buffers and placed at 35% density, do not fit the
spine.

8.3 Routing layers
------------------

Slices route on M1 to M6, and the top on M1 to M7. M8 and M9 carry power only.
The top crosses the slices only on M7.

9 Clock tree
============

``clk_core`` enters at the southwest corner. A trunk runs up the west margin
to the spine's centre line (217.76 um) and along the spine to the centre of the
top (435.46 um), 653.21 um in all. From there an H-tree reaches the four spine
nodes and the eight slice clock pins over equal lengths. It runs one column
pitch (215.14 um) to the midpoint between two columns, half a pitch (107.57 um)
to a column and half the spine (30.38 um) to the slice pins, 353.08 um in all.
A slice clock pin is therefore 1,006.3 um of wire from the root. These lengths
follow the outline of section 8.2, as placed in ``top_place_02``.

An estimate for single-width M7 with LVT buffers gives about 347 ps over
829 um, which scales to about 421 ps over 1,006.3 um, well above the 330-ps
budget below. The trunk and the H-tree therefore run on M6 and M7 with a
wide-wire rule, and the clock tree runs show whether that brings the slice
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

The slice tree starts at its ``clk`` pin. Each of the slice's 55 clock gates
is cloned in the layout per group of at most 24 flops within 16 um and placed
at the group's centre, the gated nets get no tree of their own, and each SRAM
clock pin has its own buffer on the register tree. Tree buffers, clone gates
and SRAM buffers are SLVT. ``slice_cts_02`` reaches the flops at 160.9 to
210.4 ps and the SRAMs at 170.2 to 201.5 ps from the pin.

The top's trunk starts at a buffer in the margin row beside the ``clk_core``
pin. Its buffers (``BUFx16f`` SLVT) stand at most 180 um apart, at 28 to 31 ps
per 100 um on the double-width rule (placement estimate). The wires took
four times the width in ``top_route_06`` and ``top_route_07``, and take three
times the width since: the kit's deck forbids a width that is an even
multiple of the layer's minimum on M4 to M7 (M6.W.3 and M7.W.3 in
``signoff_top_04``), so neither the double width that this plan first named
nor four times is legal, and three times is the narrowest legal width above
double. Each column node also feeds a
region buffer one stage ahead of the slice pins, under which the leaf trees of the
top's flops are built, and chains of pad buffers bring each group of top flops
to the slices' mean flop arrival, read from the slice's timing view. The
top's clock gates are cloned like the slice's, per group of at most 24
registers within 16 um (``ICGx5`` LVT), and each clone hangs on the region of
the column nearest its registers, so no gated register is reached through a
subtree of its own.
``top_cts_01`` reached the slice pins at 359.7 to 363.9 ps, 34 ps after the
planned 330 ps, and the latest register at 577.5 ps, within the specified
595 ps. These are the tree stage's estimates, which take every clock wire as
M6 at double width. On global-route parasitics the same kind of tree
reached the slice pins at 426 to 436 ps and the latest register at 696.2 ps
(``top_route_02``), so the trunk as routed misses the 595 ps.

Routed and extracted, the double-width trunk brought the slice pins to 400
to 411 ps, late at SS (``top_route_05``). A four-width rule on M6 and M7
brought them to 385 to 401 ps (``top_route_06``), so the buffers' own delay
sets most of each stage, and a shorter trunk time needs fewer stages rather
than wider wire. With the slice's flops 156 to 210 ps after its pin and the
top's registers balanced to the slices' mean, both levels' latest registers
reach past the specified 595 ps, which stays open.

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

The top is fed from a bump array on its M9 straps. A bump stands where its own
rail's M8 and M9 straps cross, so the bump pitch is a whole number of mesh
pitches (10.8 um). It is 43.2 um per rail, a micro-bump pitch. The M8 and M9
straps are 2 um wide, the technology's widest, with 1 um between the two
rails, and the M7 straps repeat every 5.4 um. Each 16-um pad feeds its M9
strap at points 2 um apart. ``flow/vbw_top/bumps.tcl`` writes these feed
points from the top's database into ``signoff/vbw_top_bumps.toml``. The slice
is fed at its M6 supply pins.

The slice's supply pins are M6 straps across the whole slice, and sign-off
feeds each one at its centre, so every slice draws its current along its
vertical centre line. The bump columns of each rail therefore take the phase
that brings them nearest to the four centre lines: within 6.4 um for VDD
and 4.0 um for VSS. The columns of the two rails then stand 7.8 um apart, less
than a pad, so their rows are offset by about half a bump pitch (18.6 um
between pad centres, 2.6 um between pads). With both rails' columns at one phase, the
VDD columns stood 14.6 um from slice 7's centre line and VDD dropped 2.121%
(make_signoff_02). The first full run (``signoff_top_04``) had 1.6 um straps
at 21.6 um and M7 at 10.8 um, and dropped 3.90%, since sign-off reads M7 to
M9 at 0.401 ohm a square.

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
Every slice input except ``clk`` and ``scan_en`` is registered at the slice
edge, and every slice output comes from a flop. The longest top paths are then
one spine hop of one column pitch (215.136 um) and the raster link, about
217.7 um from the north edge to the spine's centre line. The raster pins
therefore reach only the input register of ``vbw_rast_in``, and its
``rast_ready`` is computed without ``rast_valid``. Each spine hop starts at the
flops of a merge (its registered grant, buffer entries and read pointers) and
crosses only the output multiplexer.

The first placed timing at SS, with scan flops, clock gates, OCV and
uncertainty, must reach a worst setup slack of -47 ps, 5% of the period. The
frozen design keeps a setup margin for the extra wire capacitance of the kit
update (section 13). The port budgets are given in the integration notes,
section 3.

The latest timing of each level is listed below, at SS. The figures are
estimates on the typical-only SRAM model.

=========== ===================== ============ ============ ========== ===================================
Level       Run                   Setup WNS    Setup TNS    Hold WNS   Parasitics and clocks
=========== ===================== ============ ============ ========== ===================================
slice       ``slice_place_03``    +3.2 ps      0 ps         +12.6 ps   placement, ideal clocks
slice       ``signoff_slice_01``  -13.9 ps     -57.9 ps     +2.2 ps    extracted, propagated (hold at FF)
slice       ``signoff_slice_02``  +3.4 ps      0 ps         +1.6 ps    extracted, propagated (hold at FF)
top         ``top_cts_01``        -6.2 ps      -11.9 ps     +5.2 ps    placement, propagated (hold at FF)
top         ``top_route_01``      -0.3 ps      -0.3 ps      -7.8 ps    global route, propagated (hold at FF)
top         ``top_route_02``      -16.5 ps     -38.3 ps     -22.8 ps   global route, propagated (hold at FF)
=========== ===================== ============ ============ ========== ===================================

Both levels met the -47-ps target at placement. The routed slice missed by
13.9 ps on 11 paths from the fill beat counter and the control state to raw
row write data, and the repair after routing (``slice_repair_01``) closed
them. The top's
first placement (``top_place_02``) missed its ``rst_core_n`` to ``rast_ready``
bound by 35.2 ps until the margins and channels were given rows
(``top_place_03``), and its raster input and merge select paths until the RTL
changes of section 4.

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
+test=raw           more than 32 raw tiles through one slice, read back after a flush, raw rates of section 5.7, a tile on a line that the tail is returning to one plane
+test=overdraw      repeated tiles on the same addresses, including A-B-A in one slice, with its rate
+test=sameset       a miss followed within four cycles by a hit in the same set on the LRU way
+test=gaps          random gaps on the raster link
+test=clear_flush   fast clear and flush against tiles in flight, and a command while one runs
+test=ahb           register map, ERROR cases, IDLE and BUSY transfers
+test=evict_sat     eviction saturation, a flush of two-plane lines at about one write beat per cycle at the L2 port
+test=misses        a stated miss rate, with its tile rate
=================== ===============================================================================

The workload run also gives the activity for power. Each counterexample of the
protocol models becomes a directed case in one of these runs. CI runs the
sign-off command's lock, design and bench checks, the flow through global
placement of the slice, the main partition, the early sign-off check on every
level, and a floorplan check that holds the placed design to the utilization,
keep-outs, pin sides, macro orientations, scan chains and routing layers above.

The figures credited to the slice RTL smoke test come from a Verilator run of
the slice alone, which is not part of the repository. It sent 1,362 tiles and
5 flush markers and compared L2 beat by beat with a reference of the encoding
rule after each flush.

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
and ``*x1p*``) already in place. SLVT flops and latches are swapped for their
LVT equivalents, which share the footprint.

The ECO is a script on the frozen routed databases of both levels, which make
rebuilds from the unchanged RTL and scripts. It swaps the banned instances,
repairs timing under the new RC with every other instance locked, removes the
wires of the nets whose cells changed, moved or are new, and routes those nets
among the frozen wires. The frozen wires are extracted with the updated rules
in a session of their own, because ``extract_parasitics`` reorders the wires of
the database it reads and drops the router's patches. A wire that is still
over its slew limit after the first repair, and whose driver stands at least
60 um from the load, gets a repeater at the middle, as in the frozen top's
slew stage. A net whose late loads all lie nearer their driver gets one
repeater at the centre of those loads.

The repair runs in two rounds (``eco/eco_repair.tcl``, ``ECO_ROUND``). The
first swaps and repairs on the frozen wires, and judges the nets that it makes
on placement estimates; once routed, those nets missed setup by 37.9 ps and
the slew limit on 16 pins at the slice (eco_slice_01). The second round
starts from the first round's routed database, extracted again with the
updated rules, repairs what the routed wires show, and routes again only the
nets that it changed. Both rounds count their changes against the frozen
database, so the second round's ``frozen_except.toml`` lists the resized and
replaced cells of both rounds that moved. Any RTL or test change is a patch
in ``eco/`` that make applies to a copy. The ECO has its own sign-off configuration for each level with the
same limits and a ``[frozen]`` table, which holds placement and lists every
resized or inserted instance under ``except`` with its reason. It must show
that no banned instance remains at any level and that every other instance
keeps its location. The slice ECO is one database, so it applies to all eight
placements.

14 Full rebuild and sign-off
============================

``make signoff`` rebuilds both levels from a clean checkout, runs the sign-off
command on each level and then the project's own checks. It must end within
six hours on the build machine (15 cores, 48 GB), so its stages run side by
side as far as their inputs allow. The top starts from the committed slice
views in ``views/vbw_slice``, which ``make slice-commit-views`` copies from the
routed slice, and does not wait for the slice's detailed route. Only the top's
GDS waits for the slice's GDS, and the top's sign-off for the slice's report.
The slice's sign-off holds the committed views equal to the ones that its own
run builds (``[[rebuilt]]`` in ``signoff/vbw_slice.toml``).

Each stage runs at a thread count fixed in ``flow/signoff.mk``, because the
placer, router and repair repeat a result only at the same count. The slice
keeps the 8 threads of slice_route_03, which built the committed views. The
top's layout runs at 14 threads and at a lower priority (nice 10), so it takes
the cores that the slice's flow and sign-off leave idle. The start, end and
wall time of every stage are written to ``build/signoff/logs/stages.csv``.

The stages below are those of make_signoff_03 (runs/make_signoff_03.rst),
the first whole run with both ECO levels, with their start and wall time in
hours and minutes from the start of the run and the machine's peak memory
while they ran (``free``, every 30 s).

============================== ========= ========== ============ ===============================
Stage                          Threads   Start      Wall         Beside it, peak memory
============================== ========= ========== ============ ===============================
``slice-final``                8         0:00       1 h 02 min   the top's layout, 37 GB
``top-layout``                 14        0:00       1 h 50 min   the slice, then the slice's ECO
``eco-slice``                  8         1:03       1 h 04 min   the top's layout, 37 GB
``signoff-slice-eco``          7 jobs    2:07       48 min       the top's ECO, 41 GB
``eco-top``                    14        2:07       50 min       the ECO slice's sign-off
``signoff-slice``              7 jobs    2:37       40 min       the top's sign-off
``signoff-top``                8 jobs    2:56       1 h 16 min   one timing stage, 32 GB
``check-flat-SS``, ``-FF``,    2         3:17       40 min       the top's sign-off
``check-insertion-eco``
``eco-own-checks``             2         3:58       34 min       the ECO top's sign-off
``signoff-top-eco``            8 jobs    4:12       1 h 36 min   28 GB, beside the own ECO checks
``handoff``, views, others     1 to 14   by 4:00    1 min each   (small)
============================== ========= ========== ============ ===============================

The whole run took 5 h 48 min; every other stage had ended by 4 h 31 min,
and the ECO top's sign-off took about 1 h 36 min, 20 minutes longer than
the frozen top's. In make_signoff_03 several stages were started or held
back by hand, and make_signoff_05, the first run of the order that followed
from it, showed two faults of that order (runs/make_signoff_05.rst):

- A top's sign-off reads its slice's report from the start: ``power`` and
  ``ir`` take each copy's power from it about 33 minutes into the run, and
  ``levels`` its verdict at the end. A slice's run empties its folder when
  it starts. With the two runs started together, the frozen top failed
  ``power``, ``ir`` and ``levels`` on a missing report.
- A flat timing run (9 GB) beside the top's ECO router (12 GB) and the ECO
  slice's sign-off, which compiles its gate-level benches in four
  processes of 2 to 3 GB, used the whole 48 GB, and the kernel killed the
  router.

``flow/signoff.mk`` now holds this order:

- The slice's ECO starts when the frozen slice exists and holds the timing
  lock, beside the top's layout (37 GB together).
- The frozen slice's sign-off and the top's ECO follow it (about 29 GB).
- The ECO slice's and the frozen top's sign-off then run side by side, each
  after its own slice's run has ended; 44 GB was the peak of a slice and a
  top sign-off together in make_signoff_04.
- The ECO top's sign-off follows the frozen top's. Two top runs need about
  20 GB each late in their runs, and with a flat timing run beside them the
  kernel killed one of them in make_signoff_05.
- The flat timing runs and the own checks on the ECO databases run one at
  a time under the timing lock once both slice runs have ended, beside one
  top sign-off.

On make_signoff_05's machine its critical path is the slice's flow (58
min), the slice's ECO (1 h 03 min), the top's ECO (about 45 min), the
frozen top's sign-off (1 h 23 min) and the ECO top's (1 h 36 min in
make_signoff_03), about 5 h 45 min in all, which leaves little of the six
hours. This order has not yet run whole.

make_signoff_04, on a slower build machine of the same size (15 cores, 48
GB), showed two more limits. Its stages that start together after the
slice's flow (its views, its ECO and the ECO slice's sign-off) each check
the slice's input sums, and their temporary sum files shared one name, so
all three ended at once ("cannot stat sums/*.sum.new"); every sum is now
written through a file of the writing process's own. And the same slice
flow, with the same router passes (19,936 violations after the first, 0
after the eighth), took 2 h 18 min against 1 h 02 min in make_signoff_03,
and the slice's ECO route ran more than twice as long too (56 min against
21.6 in eco_slice_02), so the whole run does not end within six hours on
that machine (runs/make_signoff_04.rst).

The first whole run, make_signoff_01, took 2 h 37 min and make_signoff_02
2 h 27 min (runs/make_signoff_01.rst, runs/make_signoff_02.rst), both
without the ECO levels and the top's slew stage.
