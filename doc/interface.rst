..
   ---------------------------------------------------------------------------
   interface.rst : Ishizuchi-VBW ports, formats, registers and ordering
   ---------------------------------------------------------------------------

==============================
Ishizuchi-VBW Interface
==============================

1 Design
========

Ishizuchi-VBW (``vbw_top``) takes 8x8 tiles from the rasterizer, depth-tests
each pixel against the visibility buffer and keeps the buffer (per-pixel depth
and visibility ID) compressed in eight slice caches (``vbw_slice``) backed by
L2. It writes evicted tiles on a 256-bit L2 write port, reads missing tiles on a
256-bit L2 read port and is programmed through a 32-bit AHB-Lite slave on its
own clock. Every rule in this document can be observed at the ports of
``vbw_top``, except sections 3 and 5.1, which apply at the ports of ``vbw_slice``.

A transfer on a valid/ready interface takes place at a rising ``clk_core`` edge
at which valid and ready are both 1. Once the block raises an output valid, it
holds valid and the payload unchanged until the transfer, except that a core
reset removes it (section 8). The block places no rule on an input valid in
cycles where its ready is 0.

2 Ports of vbw_top
==================

The top-level ports are listed below. Clock gives the clock that launches or
captures the port. Asynchronous inputs pass a two-flop synchronizer.

=============== ===== ===== ========== ==================================================================
Port            Dir   Width Clock      Description
=============== ===== ===== ========== ==================================================================
clk_core        in    1                core clock, 0.943 ns
rst_core_n      in    1     async      core reset, active low
clk_fabric      in    1                AHB clock, 2.5 ns, asynchronous to ``clk_core``
rst_fabric_n    in    1     async      fabric reset, active low
rast_valid      in    1     clk_core   tile valid
rast_ready      out   1     clk_core   tile ready, from a flop and forced to 0 while ``rst_core_n`` is 0
rast_data       in    256   clk_core   tile (section 4.1)
l2w_valid       out   1     clk_core   write beat valid, forced to 0 while ``rst_core_n`` is 0
l2w_ready       in    1     clk_core   write beat ready
l2w_addr        out   27    clk_core   beat address (byte address divided by 32)
l2w_data        out   256   clk_core   write beat
l2r_req_valid   out   1     clk_core   read request valid, forced to 0 while ``rst_core_n`` is 0
l2r_req_ready   in    1     clk_core   read request ready
l2r_req_addr    out   27    clk_core   beat address
l2r_req_tag     out   7     clk_core   {slice[2:0], beat[3:0]}
l2r_rsp_valid   in    1     clk_core   response valid
l2r_rsp_ready   out   1     clk_core   1 out of core reset (section 8.1), forced to 0 while ``rst_core_n`` is 0
l2r_rsp_tag     in    7     clk_core   tag of the request being answered
l2r_rsp_data    in    256   clk_core   response beat
ahb_hsel        in    1     clk_fabric slave select
ahb_haddr       in    8     clk_fabric byte offset in the 256-byte register window
ahb_htrans      in    2     clk_fabric transfer type
ahb_hwrite      in    1     clk_fabric 1 for a write
ahb_hsize       in    3     clk_fabric transfer size, only word (3'b010) is legal
ahb_hwdata      in    32    clk_fabric write data
ahb_hready      in    1     clk_fabric bus ready
ahb_hreadyout   out   1     clk_fabric slave ready, low for 2 cycles after ``rst_fabric_n`` rises
ahb_hresp       out   1     clk_fabric 0 OKAY, 1 ERROR
ahb_hrdata      out   32    clk_fabric read data
scan_en         in    1     both       0 in ``func``, 1 in ``shift``
scan_in         in    36    both       scan chain inputs
scan_out        out   36    both       scan chain outputs
=============== ===== ===== ========== ==================================================================

The scan chains are assigned as follows. Chains never mix the two clocks.

============== ===============================================
Chain          Flops
============== ===============================================
0 to 31        slice s, slice chain c, at index 4s + c
32 to 34       the top's own ``clk_core`` flops
35             the top's own ``clk_fabric`` flops
============== ===============================================

In the RTL, ``scan_out[35:32]`` and the ``scan_out`` of every slice are tied to
0, because the chains are stitched after synthesis.

3 Ports of vbw_slice
====================

The slice has the parameter ``LANES``, which is 16 and is not overridden at the
top. Only 16 is implemented. Its ports are listed below. The credit and
acknowledge inputs and outputs are one-cycle pulses, one pulse per item.
Every input except ``clk`` and ``scan_en`` is registered at the slice edge
(``rst_n`` as ``rst_edge_n``), and every output comes from a flop.

================ ===== ===== ===== ======================================================================
Port             Dir   Width Clock Description
================ ===== ===== ===== ======================================================================
clk              in    1           ``clk_core``
rst_n            in    1     clk   synchronous reset, active low, from the spine node of the column
scan_en          in    1     clk   scan enable
scan_in          in    4     clk   scan chain inputs
scan_out         out   4     clk   scan chain outputs, tied to 0 in the RTL
tile_valid       in    1     clk   one tile or flush marker, sent only with a credit
tile_data        in    201   clk   slice tile word (section 5.1)
tile_credit      out   1     clk   one input FIFO entry freed
evict_valid      out   1     clk   one eviction beat, sent only with a credit
evict_addr       out   17    clk   {local tile address[12:0], beat[3:0]}
evict_data       out   256   clk   eviction beat
evict_credit     in    1     clk   one entry of the spine's eviction merge buffer freed
evict_ack        in    1     clk   one beat of this slice accepted at the L2 write port, in send order
fill_req_valid   out   1     clk   one fill beat request, sent only with a credit
fill_req_addr    out   17    clk   {local tile address[12:0], beat[3:0]}
fill_req_credit  in    1     clk   one entry of the spine's fill request merge buffer freed
fill_rsp_valid   in    1     clk   a response beat for this slice
fill_rsp_beat    in    4     clk   beat index of the response
fill_rsp_data    in    256   clk   response beat
flush_done       out   1     clk   the flush walk has ended and every beat it sent has been acknowledged
================ ===== ===== ===== ======================================================================

After reset the top holds 8 tile credits for each slice, and each slice holds 2
eviction credits and 2 fill request credits. An input FIFO entry is freed when
its tile retires (record written, nothing to write, or the last raw row
written) or when a flush marker finishes. The slice accepts a fill response
beat in any cycle, because it requests a fill only with its pipeline drained
and writes each beat straight into its memories. Responses to one slice arrive
in request order, and a beat outside a fill or out of beat order is an error.

4 Tiles and the depth test
==========================

4.1 Raster tile
---------------

A tile on ``rast_data`` is laid out as shown below. Pixel p of the tile is
p = 8py + px, with px and py from 0 to 7.

========== ==========================================================
Bits       Field
========== ==========================================================
63:0       coverage mask, bit p for pixel p
87:64      plane base z0, 24-bit unsigned
119:88     plane slope sx (dz/dx), 32-bit two's complement, 24.8 fixed point
151:120    plane slope sy (dz/dy), 32-bit two's complement, 24.8 fixed point
183:152    visibility ID
191:184    tile x, 0 to 255
199:192    tile y, 0 to 255
202:200    compare function
255:203    reserved, never read
========== ==========================================================

4.2 Plane depth
---------------

The depth of a plane at pixel (px, py) is given by the expression below::

   z = clamp((256*z0 + px*sx + py*sy) >>> 8, 0, 2**24 - 1)

The sum is formed exactly in at least 37 signed bits and ``>>> 8`` is an
arithmetic shift right, that is, the floor of the division by 256. The same
rule evaluates the incoming plane and every stored plane.

4.3 Compare functions
---------------------

The compare function is applied as f(z_new, z_stored), with z_new the incoming
plane's depth and z_stored the depth kept for the pixel. The codes are listed
below.

==== ========== ===========================
Code Name       Passes when
==== ========== ===========================
0    NEVER      never
1    LESS       z_new < z_stored
2    EQUAL      z_new = z_stored
3    LEQUAL     z_new <= z_stored
4    GREATER    z_new > z_stored
5    NOTEQUAL   z_new != z_stored
6    GEQUAL     z_new >= z_stored
7    ALWAYS     always
==== ========== ===========================

A pixel passes when its mask bit is 1 and f is true. A passing pixel takes the
new depth and the tile's ID, and every other pixel keeps its stored depth and
ID.

5 Slice tiles and addresses
===========================

5.1 Slice tile word
-------------------

The distributor forwards each tile to its slice in the word below. In a flush
marker, bit 200 is 1 and every other bit is 0.

========== ==================================================
Bits       Field
========== ==================================================
63:0       coverage mask
87:64      z0
119:88     sx
151:120    sy
183:152    visibility ID
186:184    compare function
199:187    local tile address {ly[6:0], lx[5:0]}
200        flush marker
========== ==================================================

5.2 Slice selection and L2 addressing
-------------------------------------

Each tile address belongs to exactly one slice, chosen by screen interleave.
The mapping from tile x and y is given below.

==================== ==============================================================
Item                 Value
==================== ==============================================================
slice                {y[0], x[1:0]}, slices 0 to 3 form the north row (y even)
column, spine node   x[1:0], column 0 at the west end
local address        lx = x[7:2], ly = y[7:1]
cache set            {ly[2:0], lx[2:0]}, 64 sets
cache tag            {ly[6:3], lx[5:3]}, 7 bits
cache line           4 x set + way, 4 ways, 256 lines
L2 beat address      {L2_BASE[6:0], y[7:0], x[7:0], beat[3:0]}, 27 bits
read request tag     {slice[2:0], beat[3:0]}
==================== ==============================================================

The top rebuilds x = {lx, slice[1:0]} and y = {ly, slice[2]} from a slice's
local address. ``L2_BASE`` is taken from the configuration copy (section 7.4),
not from the register, when beat 0 of the eviction or fill enters the L2 port.
Each tile owns a slot of 16 beats of 32 bytes (512 bytes) in L2.

6 L2 tile slot
==============

6.1 Layout
----------

Beat 0 of a slot holds the record, laid out as follows.

========== ================================================================
Bits       Field
========== ================================================================
23:0       plane 0 z0
55:24      plane 0 sx
87:56      plane 0 sy
119:88     ID 0
121:120    format: 0 one plane, 1 two planes, 2 raw (3 is never written and a fill reads it as 0)
127:122    written as 0, ignored by a fill
151:128    plane 1 z0
183:152    plane 1 sx
215:184    plane 1 sy
247:216    ID 1
255:248    written as 0
========== ================================================================

Beat 1 holds the select mask in bits 63:0 (bit p is 1 where pixel p uses plane
1), and bits 255:64 are written as 0. Beats 2 to 15 hold raw pixels. In the
3584-bit word {beat 15, ..., beat 3, beat 2}, with beat 2 in bits 255:0, pixel p
has its depth in bits 56p+23 to 56p and its ID in bits 56p+55 to 56p+24. Raw
row r (0 to 7) of the slice's raw store is bits 448r+447 to 448r of that word,
which holds pixels 8r to 8r+7.

Unused fields are written as 0. A one-plane record has plane 1 and ID 1 zero,
and a raw record has both planes and both IDs zero. A fill ignores bits
255:248, plane 1 and ID 1 of a one-plane record, and both planes and IDs of a
raw record.

6.2 Beats by format
-------------------

An eviction writes only the beats of its format, in ascending beat order, and a
fill reads beats 0 and 1 first. The beats used by each format are listed below.

=========== ====== ================= ========================
Format      Code   Eviction writes   Fill reads
=========== ====== ================= ========================
one plane   0      0                 0, 1
two planes  1      0, 1              0, 1
raw         2      0, 2 to 15        0, 1, then 2 to 15
=========== ====== ================= ========================

A beat that the current format does not write keeps whatever an earlier
eviction left in it. A fill uses beat 1 only for a two-plane record and beats 2
to 15 only for a raw record, so stale beats are never used, and a comparison of
L2 contents covers only the beats of the slot's current format. A slot that
holds all zeros reads as a one-plane tile of depth 0 and ID 0. The testbench's
L2 model starts at zero.

6.3 Encoding rule
-----------------

After the depth test each pixel has a winning source. It is NEW when the pixel
passed, O0 or O1 when it kept the depth of stored plane 0 or 1 (a one-plane
record has only O0), and R when it kept a stored raw pixel. With S the set of
sources in use, the first of the rules below that applies sets the line:

1. No pixel passed. The line is left exactly as it was, with no write and its
   dirty state unchanged.
2. S = {NEW}. One plane, with plane 0 and ID 0 taken from the tile.
3. S has two members, neither of them R. Two planes, with plane 0 taken from
   the lower source in the order O0 < O1 < NEW and plane 1 from the other, and
   mask bit p set where pixel p's source is plane 1's source.
4. Any other S. Raw, with every pixel's winning depth and ID stored.

A line with any passing pixel becomes dirty. A raw line whose pixels all pass
becomes one plane and frees its raw slot. The contents of L2 after a flush
follow this rule exactly, and the reference model implements it.

7 Registers
===========

7.1 Register map
----------------

The registers sit on ``clk_fabric`` and take word accesses only. Bits not
listed read as 0 and ignore writes.

====== ============ ========== ============ ===================================================
Offset Name         Access     Reset        Fields
====== ============ ========== ============ ===================================================
0x00   ID           RO         0x5642_5701  constant
0x04   STATUS       RO         0            [0] clear_busy, [1] flush_busy, [2] core_ready
0x08   L2_BASE      RW         0            [6:0] upper bits of the L2 beat address
0x0C   CLEAR_DEPTH  RW         0x00FF_FFFF  [23:0] clear depth
0x10   CLEAR_ID     RW         0            [31:0] clear ID
0x14   CLEAR_RECT   RW         0            [7:0] x0, [15:8] y0, [23:16] x1, [31:24] y1
0x18   COMMAND      WO                      write 1 for a fast clear, 2 for a flush, reads 0
====== ============ ========== ============ ===================================================

7.2 Transfers
-------------

Reads complete with no wait state. IDLE and BUSY transfers get a zero-wait
OKAY. A write to a RW register completes with no wait state.

A COMMAND write is refused in its address phase while the fabric side sees
``core_ready`` at 0. Otherwise its value is checked in the data phase, which
takes one wait state. A valid command then waits at least one more cycle and
until the command channel is idle, that is until both answer lines of the
previous handshake have been low for 3 ``clk_fabric`` cycles, before it raises
its request. The request thus rises no earlier than the second ``clk_fabric``
edge after the address phase, where a fabric reset that was already asserted at
the address phase cancels it (section 8.2). It completes with OKAY
when the core accepts it, and with ERROR when the core refuses it or when the
fabric side sees ``core_ready`` fall while it waits. The cycles with
``ahb_hreadyout`` low are listed below, at the clock periods of section 2 and
including the first cycle of an ERROR response.

========================================== ======================== ==============
COMMAND write                              ``ahb_hreadyout`` low    Response
========================================== ======================== ==============
while ``core_ready`` is seen at 0          1 cycle                  ERROR
with a value other than 1 or 2             2 cycles                 ERROR
accepted, channel idle                     5 or 6 cycles            OKAY
refused, channel idle                      6 or 7 cycles            ERROR
right after another command                up to 4 cycles more      as above
first after a fabric reset                 1 cycle more             as above
========================================== ======================== ==============

ERROR is the usual two-cycle response, with ``ahb_hreadyout`` low in the first
cycle. It is returned for:

* ``ahb_hsize`` other than word
* ``ahb_haddr[1:0]`` other than 0
* an offset of 0x1C or above
* a write to ID or STATUS
* a COMMAND value other than 1 or 2
* a refused command (sections 7.3 and 8.1)

A transfer that gets ERROR has no effect. The other ERROR cases, which the
table does not list, have no wait state, so ``ahb_hreadyout`` is low for 1
cycle.

7.3 Commands
------------

The core accepts a command only while it is ready (STATUS.core_ready is 1) and
no other command runs. A command written while another runs is refused.

A fast clear walks y from y0 to y1 and, for each y, x from x0 to x1, and issues
one clear tile per cycle as slice credits allow. A clear tile has a full mask,
compare function ALWAYS, plane z0 equal to CLEAR_DEPTH with zero slopes, and
CLEAR_ID as its ID. The bounds are inclusive. When x0 > x1 or y0 > y1 no tile is
issued. A tile with a full mask and ALWAYS that misses needs no fill, because it
overwrites every pixel. A clear tile that misses costs its slice a miss with the
victim's write-back, about 27 cycles, so a clear of lines that are not cached
is slower. A clear of the whole screen takes about 6.8 cycles a tile, because
the tiles of one row go to four slices.

A flush makes every slice write back every dirty line and invalidate every
line. It ends when every slice has finished its walk and every eviction beat
has been accepted at the L2 write port.

When a command is accepted, ``rast_ready`` falls. The command starts once every
tile accepted on the raster link before it has left the distributor, and
``rast_ready`` stays 0 until the command ends. A fast clear ends when its last
clear tile has left the distributor, and a flush ends as stated above. Slices
process tiles, clear tiles and flush markers in arrival order, so a clear
overwrites every earlier tile and a flush writes back every earlier tile.

STATUS.clear_busy and STATUS.flush_busy are 1 from acceptance to the end of the
command, as seen through a synchronizer. A read right after the OKAY can still
show 0, and a short command can end before its bit is ever seen as 1. Software
waits 8 ``clk_fabric`` cycles after the OKAY and then polls until the bit is 0.

7.4 Configuration copy
----------------------

The core side keeps a copy of L2_BASE, CLEAR_DEPTH, CLEAR_ID and CLEAR_RECT,
and every command and every L2 address uses the copy. When a COMMAND write
raises its request, the fabric side freezes the register values in a held
configuration, and the core copies it when it accepts the command. After every
core reset the core reloads its copy from the registers (section 8.1). A write
to one of these registers therefore takes effect at the next accepted command
or core reset. A refused command and a fabric reset alone leave the copy
unchanged.

Each eviction and each fill takes L2_BASE from the copy once, when its beat 0
enters the L2 port, and every later beat or request of that job uses the same
value, also after a command has changed the copy. The region of a job is set
by that entry and not by the acceptance of its tile, so a fill whose beat 0
enters after the command reads the new region although its tile came first. A
dirty line filled under an old L2_BASE is therefore written back whole to the
region of the new one when its eviction starts after a command has applied it,
and a flush accepted after the register write already uses the
new value. To move the buffer to a new region, software must flush with the old
L2_BASE in place, wait until STATUS.flush_busy is 0, and only then write
L2_BASE. A fast clear with x0 > x1 then applies the new value without touching
any tile.

8 Resets
========

8.1 Core reset
--------------

``rst_core_n`` must stay low for at least 3 ``clk_core`` cycles. A core reset
alone clears the whole core, the top's core side and all slices. The tile
pipelines are emptied, every cache line is invalidated without write-back (dirty
data is lost), credits are restored, the L2 port FIFOs are emptied and a running
command is dropped. The L2 crossbar port is reset with ``rst_core_n``, so no
response crosses a core reset. The slices leave reset two ``clk_core`` cycles
after the top's core side, because the synchronized reset passes the register
of the column's spine node (``slice_rst_n``) and then the slice-edge register
(``rst_edge_n``).

On leaving reset, the core side reloads its configuration copy from the
fabric's registers through a handshake. The reload waits while the fabric side
is in reset. ``rast_ready`` stays 0 until the reload is complete.

The core side has a ``core_ready`` flop. It is 0 in reset and rises at the 33rd
``clk_core`` edge after the synchronized reset ends, or later if the reload has
not completed by then. ``rast_ready`` rises at the same edge, which is the 35th
after the pin rises when the synchronizer resolves at once. With ``clk_fabric``
running out of reset at the period of section 2, the reload completes within
the 32 cycles, so ``rast_ready`` rises at the 35th edge. ``l2r_rsp_ready``
rises at the third edge after the pin rises.

The fabric side sees ``core_ready`` through a two-flop synchronizer, and STATUS
shows that view. A COMMAND write while the fabric side sees ``core_ready`` at 0
gets ERROR at once. A COMMAND write still waiting when the fabric side sees
``core_ready`` fall gets ERROR, and its request is withdrawn. A command that
the core accepted before its reset took effect gets OKAY and is then dropped
by the reset. The core side ignores requests while ``core_ready`` is 0, so a
command is never accepted silently and the bus never hangs.

8.2 Fabric reset
----------------

``rst_fabric_n`` must stay low for at least 3 ``clk_fabric`` cycles. A fabric
reset alone returns the registers to their reset values. While the pin is low,
``ahb_hreadyout`` is 1 and ``ahb_hresp`` is OKAY, every transfer is ignored,
writes have no effect and reads return 0. This applies to each transfer whose
address phase is sampled at or after the first ``clk_fabric`` edge after the
fall, with the pin meeting the flop setup time at that edge. Such a COMMAND
write does not reach the core, and such a register write leaves no value in
the registers or in the configuration copy.

A transfer whose data phase is still open at that first edge ends there with
OKAY, and a read returns 0. Transfers whose address phase came earlier are
taken as usual. A register write among them takes effect and is then
overwritten by the reset, so only a command or a reload that samples the
registers before the reset takes effect can carry its value into the
configuration copy. A COMMAND write among them runs to its end if the core
accepted it before the core side of the handshake entered reset, and does not
start otherwise, whatever its bus response. The core side ignores a request
that is still high when it leaves reset, so a command is accepted once at most.

After the pin rises, ``ahb_hreadyout`` is held low until the synchronized reset ends, which takes
the 2 ``clk_fabric`` cycles of the synchronizer. An access started in the first
cycle therefore waits 2 cycles and then completes normally, instead of reaching
a slave that is still in reset. The command channel counts as idle only 3
cycles after the synchronized reset ends, so the first COMMAND write can wait
1 cycle more than on an idle channel. The core keeps its configuration
copy, and tiles and a running command go on. The core side of each handshake is
reset by a synchronized copy of the fabric reset, so neither side waits for a
handshake that the other has forgotten.

``rst_fabric_n`` may be asserted at any time and must be released
synchronously to ``clk_fabric``, as AHB-Lite releases HRESETn, because
``ahb_hreadyout`` falls with it. ``rst_core_n`` may be asserted and released at
any time. At the fall of ``rst_fabric_n``, ``ahb_hreadyout``, ``ahb_hresp`` and
``ahb_hrdata`` change at once, asynchronously to ``clk_fabric``.

8.3 Ports during and after reset
--------------------------------

The table gives what each port group does during and after each reset when the
other domain is running.

=================== ========================== ============================= ================== ==================
Ports               In core reset              After core reset              In fabric reset    After fabric reset
=================== ========================== ============================= ================== ==================
rast_ready          0                          1 once the reload is complete unchanged          unchanged
l2w_valid           0                          0 until a beat is ready       unchanged          unchanged
l2r_req_valid       0                          0 until a request is ready    unchanged          unchanged
l2r_rsp_ready       0                          1 from the third edge         unchanged          unchanged
AHB reads           complete, core_ready is 0  complete                      ignored, read 0    complete after 2 waits
AHB RW writes       complete, taken by reload  complete                      ignored            complete after 2 waits
AHB COMMAND writes  ERROR                      ERROR until core_ready is 1   ignored            complete after 2 waits
=================== ========================== ============================= ================== ==================

``rast_ready``, ``l2w_valid``, ``l2r_req_valid`` and ``l2r_rsp_ready`` are
forced to 0 by the ``rst_core_n`` pin itself, so they fall in the cycle the pin
falls, before the synchronizer has seen it. Any port may be used in the first
cycle after its reset ends. A tile held on ``rast_valid`` is accepted as soon as
``rast_ready`` rises, and an AHB access in the first ``clk_fabric`` cycle after
``rst_fabric_n`` rises waits 2 cycles and then completes normally.

The column "In fabric reset" applies to every transfer whose address phase is
sampled at or after the first ``clk_fabric`` edge after ``rst_fabric_n`` falls.
Earlier transfers are covered in section 8.2.

9 Ordering
==========

Every place where two requests can meet on one address or resource is listed
below with its outcome. Where the table says the order is free, the testbench
must accept any order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two tiles to one tile address
     - Both go to the same slice and take effect in arrival order. A
       compressed tile never waits for an earlier tile of its address, so
       compressed tiles enter one every 4 cycles whatever their addresses
       (section 10). The later tile takes the stored tile from the youngest
       earlier tile of its address in flight: from that tile's winners when
       it is one slot (4 cycles) ahead, from its record write when it is two
       slots ahead, and from the cache after that write when it is three
       slots ahead.
   * - A tile behind an earlier tile of its address that misses, turns raw
       or lies on a raw line
     - The later tile waits, as every later tile of the slice does, and then
       sees the earlier tile's result. Behind a miss it waits until the fill
       has written the line and the missing tile has been replayed. Behind a
       tile that turns raw it is replayed once the raw rows are written, no
       earlier than 24 cycles after that tile entered the pipeline. On a raw
       line the tiles run through the raw row engine in arrival order, one
       every 16 cycles (section 10). Behind a raw tile whose pixels all pass,
       which returns the line to one plane, the later tile is replayed and
       reads that tile's record.
   * - Tiles to different addresses
     - Free. Their evictions and fills may leave in any order.
   * - A fill against an eviction of the same tile
     - The fill is not requested while that eviction has beats that the L2
       write port has not accepted. The L2 crossbar orders a read after an
       accepted write to the same address, so the fill returns the evicted data.
   * - Two slices' eviction beats at the L2 write port
     - May interleave. Each beat carries its own address. The beats of one
       tile leave in ascending beat order.
   * - Two slices' fill requests at the L2 read port
     - Free.
   * - Fill responses
     - Returned in request order. The block relies on the order within each
       slice only, so the interleaving of different slices is free.
   * - One L2 address from two slices
     - Never occurs, because each tile address belongs to one slice.
   * - A clear or a flush against tiles in flight
     - The command starts after every earlier accepted tile has left the
       distributor, slices keep arrival order, and later tiles are held at the
       raster link until the command ends.
   * - A command while another runs
     - Refused with ERROR.
   * - A configuration write while a command runs
     - Completes with OKAY and takes effect at the next accepted command or
       core reset. The running command keeps its copy.
   * - A change of L2_BASE against dirty lines
     - Lines filled under the old value are written back to the new region once
       an accepted command has applied it. An eviction or a fill in flight when
       the command is accepted keeps the value that its beat 0 took at the L2
       port for all of its beats, so no line is split between two regions.
       Software flushes before it writes L2_BASE (section 7.4).
   * - Two COMMAND writes in a row
     - The second waits until the first handshake has been quiet for 3
       ``clk_fabric`` cycles and is then accepted or refused on its own.
   * - A COMMAND write during a core reset
     - ERROR, at once or on withdrawal (section 8.1). A command that the core
       accepted before its reset took effect gets OKAY, and the reset then
       drops it. Never accepted silently, and the bus never hangs.
   * - A configuration write against the reload after a core reset
     - Free. A write that completes before the reload samples the registers is
       taken, and a later one takes effect at the next command.
   * - A fabric reset during the reload after a core reset
     - Free. The copy takes the register values from before the fabric reset
       or the reset values, and the reload completes after the fabric reset
       ends.
   * - A COMMAND write cut short by a fabric reset
     - Free when its address phase came before the first ``clk_fabric`` edge
       after the fall. The command either runs to its end or does not
       start, and it is accepted once at most. At or after that edge it does
       not start.
   * - A register write against a fabric reset
     - Ignored when its address phase is at or after the first
       ``clk_fabric`` edge after the fall. An earlier write is overwritten by
       the reset and reaches the configuration copy only through a command or
       reload that samples the registers before the reset takes effect.

10 Throughput
=============

With tiles spread evenly over the eight slices, L2 always ready and the working
set held in the caches after warm-up, the block accepts at least 990 tiles per
1000 ``clk_core`` cycles in steady state. Evenly spread means that the slices
take the tiles in turn, with no slice given more than 8 in a row. A random
slice for each tile gives about 985.

The rates of one slice are listed below. In a stream that mixes raw-line and
compressed tiles in one slice the raw rows overlap less, because a compressed
tile waits until the raw row engine is empty and a raw-line tile waits until
the compressed tiles ahead of it have passed stage 14.

=========================================== ====================== =====================================
Case                                        Rate                   Source
=========================================== ====================== =====================================
compressed tiles, same address or not       one every 4 cycles     slot grid, forwarding (section 9)
tiles on existing raw lines, each line      one every 16 cycles    measured, ``+test=raw``
different from the one before
tiles on one raw line, back to back         one every 16 cycles    measured, ``+test=raw``
raw-line and one-plane tiles alternating    one pair every 32      measured, ``+test=raw``
                                            cycles
a tile turning raw                          next issue 24 cycles   RTL schedule
                                            after its own
eviction beats of one slice                 at most 2 every 7      credit loop, derived from the RTL
                                            cycles, reached by
                                            raw lines
flush write-back of one slice               one line every 10      line eviction walk, derived from the
                                            cycles for one plane,  RTL
                                            every 11 for two
                                            planes
fill requests of one slice                  2 every 5 cycles       credit loop, derived from the RTL
=========================================== ====================== =====================================
