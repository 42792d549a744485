.. ----------------------------------------------------------------------------
.. models.rst : Murphi protocol models of the slice
.. ----------------------------------------------------------------------------

=============================================
Ishizuchi-VBW protocol models
=============================================

1 Design
========

Two Murphi models check the slice protocols ahead of the RTL of
``vbw_tag_pipe``, ``vbw_hazard``, ``vbw_fill`` and ``vbw_evict_packer``.
``murphi/vbw_messages.m`` models the messages between one slice, the spine
and L2. ``murphi/vbw_pipeline.m`` models the slice tile pipeline cycle by
cycle with its input FIFO, in-flight table, tag table, winner banks, write
register, raw store, raw park, raw row engine and raw record tail. Both are
checked with rumur, and data is reduced to a version number per tile
address, so a tile that reads anything other than the latest write of its
own address is an error. ``make model`` runs both models
and ``make model-mutants`` runs the mutants of section 6, each of which must
fail.

2 Message model
===============

2.1 Contents
------------

The slice has one set with one way free and two tile addresses that share
it, so every miss evicts the other tile. The top sends write tiles, tiles with
no passing pixel and flush markers with tile credits. Every message that
reaches a state that does not expect it is an assertion. The agents and
messages are listed below.

============================  =============================================
Agent                         Messages and storage
============================  =============================================
top                           tiles and flush markers, tile credits (2)
slice                         input FIFO (2), one line, pending-eviction
                              table (2 entries), eviction credits (2),
                              fill-request credits (2), fill buffer
spine                         eviction merge buffer (2), fill-request merge
                              buffer (2), evict_credit and fill_req_credit
                              return, evict_ack return, fill response stage
L2 port and L2                write-port FIFO (2), read request register,
                              memory of two beats per tile
============================  =============================================

An eviction and a fill each carry two beats (record and mask). Every beat
moves in its own rule, so the spine, the port and L2 take any delay. The run
offers four tiles or flush markers from a dirty line of the first address.

2.2 Properties
--------------

The properties below are checked in every reachable state.

===================================  =========================================
Property                             Rule checked
===================================  =========================================
one owner of a tile                  a valid line has no eviction beat in the
                                     spine, the port or the pending table,
                                     except while its own beats are sent
fill returned a stale write          every fill beat equals the last write
                                     that the slice accepted for that tile
slice line holds the latest write    a hit reads the last accepted write
flush left a stale tile in L2        after flush_done, L2 holds the last
                                     write of every tile
fill response out of order           response beats arrive in request order
evict_ack out of send order          each acknowledgement belongs to the
                                     oldest pending eviction
credits conserved                    credits plus buffer entries plus returns
                                     equal the buffer size on every link
unexpected message                   evict_ack with no pending eviction,
                                     fill response outside a fill, credit
                                     beyond its buffer, tile without a FIFO
                                     entry
every tile retires (liveness)        from every state a state with all
                                     queues empty is reachable
deadlock                             no state without an enabled rule
                                     other than the completed run
===================================  =========================================

Two cover points confirm that a fill was held by an unacknowledged eviction
of the same tile and that both pending-table entries were in use.

3 Pipeline model
================

3.1 Contents
------------

The pipeline model has one set of two ways holding addresses 0 and 1, with
address 2 missing. Every combination of line formats (one plane or raw, in
the cache and in L2) and of two raw reserves is a start state. The model has
four raw slots, and the reserve is 2 or 3. With a reserve of 2 both ways can
be raw while tiles issue, so two raw lines meet in the park and the engine.
With a reserve of 3 the second raw line drains the reserve. Three tiles
arrive at any cycles, each with an address and one of three outcomes: no
passing pixel, a one-plane or two-plane result, or a raw result. The stage
timing of the model is given below, counted from acceptance into the
slice-edge register at cycle 0.

=======  ============================================================
Cycle    Step in the model
=======  ============================================================
1        issue on the 4-cycle slot grid, hazard check, tag read way 0
1-4      tag macro read, one way a cycle
6        hit or miss, record and mask read on a hit
7        raw line seen: the tile parks and younger tiles are cancelled,
         also behind a raw tile of its own address, unless that tile turns
         the line into one plane. Any other tile behind a parked or running
         raw tile, or on the address of a parked, running or finishing one,
         leaves and is issued again
9-12     winner bank batch 0 to 3 written (forwarded or from SRAM)
13       write register loaded, turn-raw decision cancels younger tiles
14-21    raw rows written from the winner banks (turn-raw tile only)
15       record written, and taken by a tile of the same address at cycle
         7 that carries the bypass select
=======  ============================================================

A parked tile moves to the row engine when the engine is free or at its last
count and no tile is at cycle 8 or later. The engine runs ``ROW_CYCLES`` = 16
counts and uses the raw row macros in every count. It reads the tile's rows at
the first count and writes them back at the last. The record is assembled in
the next cycle and written in the cycle after, or later while a tile is at
cycle 6, when the tile retires. When every pixel of the tile passed, the
assembly cycle takes out the tile of the same address in the engine (at its
first count) or in the park, with every younger tile, and no tile issues in
that cycle.

The slot grid restarts at an empty pipeline, so when a tile enters, the tiles
in flight are at cycles 5, 9 and 13, which an assertion checks. The youngest
in-flight tile of the same address decides. With that tile at cycle 5 the new
tile forwards from its winner banks and write register. With it at cycle 9 the
new tile carries the bypass select, reads its record at cycle 6, and takes the
older tile's record write at cycle 7 when that tile writes. With it at cycle
13 the older tile writes before the new tile reads. An address match never
holds a tile back. Tiles wait while a miss or a turning-raw tile owns the
SRAMs, and while fewer raw slots are free than the reserve. While the engine
runs, issue waits until no tile is before cycle 7. With a tile parked, it
waits until the engine count is 9 or more, so the new tile reaches cycle 7 no
earlier than the last count. A miss cancels younger tiles, waits for older
tiles to retire, then evicts the victim (an invalid way, else the LRU way) and
fills the line in one step. The drains of a miss and of the reserve also wait
for the park, the engine and the tail.

3.2 Properties
--------------

The assertions and invariants below are checked in every reachable state.

=========================================  ==================================
Property                                   Rule checked
=========================================  ==================================
tile read stale data                       every tile reads the latest write
                                           of its address (SRAM, forward,
                                           bypass or raw rows)
tile read mixed data                       all four batches and the encoder
                                           input come from one tile result
tile read another tile's data              the data belongs to the address
raw rows taken from another tile's         a turning-raw tile writes its own
winners                                    winners
record, tag macro accessed twice in one    single-port macros see one access
cycle, raw row macros used twice           a cycle
no free raw slot                           a raw turn or raw fill always
                                           finds a slot
tile missed again after its own fill       the replay after a fill hits
one line per tile address                  ownership in the tag table
clean line matches L2                      write-back data
raw slot held by exactly its line          free list and line state agree
raw tile at cycle 7 found the park full    a raw line never waits for a
                                           second park
raw rows read from a free slot             the engine reads rows of a slot
                                           that its line still holds
raw rows used on a slot that their line    the engine's line is valid, raw
does not hold, raw record written for a    and owns the slot in every count
slot that its line does not hold           and at the tail's record write
one-plane tail met rows already running,   a take-out finds its tile at the
one-plane tail met a tile past cycle 7     first count and nothing past 7
cancel reached the raw rows of a younger   the engine and the tail only hold
tile                                       tiles older than any cancel
tile entered off the slot grid             when a tile enters, every tile in
                                           flight is at cycle 5, 9 or 13
every tile retires (liveness)              no livelock
=========================================  ==================================

Cover points must be hit, or the run fails. They confirm the review
interleavings: a miss followed four cycles later by a same-set hit on the LRU
way (R1), a same-address tile forwarded at the slot rate (R2), A-B-A at the
slot rate with the second A taken in (R11), a tile two slots behind taking the
record write, a tile three slots behind its address reading the record, a tile
issued eight cycles behind the youngest tile (the record read at cycle 14 of
the older tile), a tile turning raw with younger tiles cancelled, and a raw
line drained for the reserve (R3). Nine more confirm the raw park: a raw tile
parked while the engine runs, a raw tile parked behind a raw tile of its
address, a raw tile held back by a one-plane tail, a one-plane tail taking out
a tile of its line, a one-plane tail dropping a younger tile that waits in its
miss, the engine taking a parked tile back to back, a tile leaving at cycle 7
behind a raw tile, the raw record write waiting for a record read, and a tile
turning raw that drops the parked tile.

4 Run results
=============

The results below are from ``make model`` with rumur v2025.02.02-1, two
checker threads, ``cc -O2 -mcx16``.

==============  ===========  ===========  ===========  ========  =========
Model           State size   States       Rules fired  Time      Result
==============  ===========  ===========  ===========  ========  =========
vbw_messages    181 bits     334,582      1,392,041    4 s       no error
vbw_pipeline    261 bits     2,179,226    3,387,471    111 s     no error
==============  ===========  ===========  ===========  ========  =========

Every cover point of both models was hit, and the liveness property was
proved in both. The same pipeline model with four tiles a run was stopped
at the five-minute limit after 12 million states with its queue not empty,
so a run has three tiles.

5 Modelling decisions
=====================

The decisions below were taken in writing the models. The RTL follows each
one.

* The miss sequence starts in the cycle after the last older tile has
  written its record. Starting it in the same cycle put the fill's record
  write on the cycle of the older tile's write at cycle 15 (section 6, case
  M1).
* A tile cancelled at cycle 13 by an older tile turning raw must not write
  its winner bank in that cycle. Only the tile at cycle 9 can collide, on
  batch 0, which the raw tile still needs for its rows.
* The raw reserve counts claims, not tiles in flight. A claim is a tile
  turning raw or a miss fill returning raw. A raw turn and a miss both cancel
  every younger tile, so at most two claims are outstanding (an older tile
  turning raw and a younger tile already waiting in its miss). The reserve
  of 2 covers them.
* A tile replayed after its own fill is exempt from the raw reserve wait.
  Its line either took the slot that the fill needed or left the reserve
  untouched.
* A tile two slots behind a tile of its address reads its record one cycle
  before that tile writes it. Its read registers take the write instead of
  stalling, and keep the read when the older tile writes nothing. A stall
  until the write would hold A, B, A, B to one tile every 6 cycles. The
  youngest tile of the address decides, so a tile one slot ahead forwards
  whatever older tiles hold.
* Valid bits are flops. Invalidation by eviction or the raw drain does not
  write the tag macro.
* A tile whose address matches a parked, running or finishing raw tile, by
  the state at the start of its cycle 6, read its record before the raw
  record write. A raw-line tile then parks behind that tile, because its
  stale record names the same slot, and any other tile leaves at cycle 7
  (case M12).
* A raw tile whose pixels all pass frees its slot. A matching raw-line tile
  is held back at cycle 7 when that tile is in its tail or at its last count.
  In the tail's assembly cycle the tile of its address in the engine or the
  park is taken out with the younger tiles (case M13). A younger tile that
  waits in its miss is taken out too, because it cannot start before the
  taken-out tile retires (case M14).
* Issue is throttled while a tile is parked, as in the RTL. Three tiles on
  one raw line meet in the park, and without the throttle the third finds
  the park full (MUTANT 8).
* The fill and eviction of a miss are one step in the pipeline model. Their
  beat-level timing is covered by the message model.

6 Counterexamples and testbench cases
=====================================

Each counterexample below was produced by a run, either of the model as it
stood or of a mutant that breaks one stated rule. ``make model-mutants``
reruns every case except M1, which came from the first version of the miss
sequence, and fails if a mutant is not caught. Each row is a testbench case.

====  ==========================  ==============================  ====================================
Case  Run                         Counterexample                  Rule and testbench case
====  ==========================  ==============================  ====================================
M1    pipeline, first version     tile A (address 0) issued at    Miss sequence starts after the last
                                  cycle 1, tile C (address 2,     older record write. Test: hit A then
                                  same set) 4 cycles later        same-set miss C four cycles later;
                                  misses and filled its line in   the SRAM wrapper assertion must stay
                                  A's write cycle 15              quiet and both tiles read back.
M2    pipeline, RAW_SLOTS = 1     older tile turns raw at cycle   Reserve of 2 raw slots. Test: 30 of
      (reserve 0)                 13 and takes the last slot      32 slots used, a two-plane hit that
                                  while a younger tile waits in   turns raw, then four cycles later a
                                  its miss; its fill returns      miss on a tile stored raw in L2;
                                  raw with no slot                both must complete and read back.
M3    pipeline, MUTANT 6          drain evicts the line that the  Replay after its own fill skips the
      (replay not exempt)         waiting tile has just filled;   reserve wait. Test: 31 slots used,
                                  the tile misses again (a        miss on a raw tile whose slot is
                                  livelock at 2 slots, and by     next in round-robin order; the
                                  argument a wasted fill at 32)   replay must hit at once.
M4    pipeline, MUTANT 5          tile P turns raw at 13, tile    Cancel gates the winner bank write
      (bank write not gated)      Q at 9 overwrites batch 0;      of the cancelled tile. Test:
                                  P's raw rows 0 and 1 hold Q's   one-plane tile P turning raw, tile
                                  winners                         Q on another address 4 cycles later;
                                                                  read P back after a flush.
M5    pipeline, MUTANT 2          A at 0, B at 4, A at 8: the     The read registers of a tile two
      (record write not taken     second A reads the record at    slots behind a tile of its address
      into the read registers)    cycle 14 of the first A, which  take that tile's record write.
                                  writes at 15                    Test: A-B-A at the slot rate, then
                                                                  A-B-A-A, and the A, B, A, B and
                                                                  A, A, B rates of +test=overdraw;
                                                                  read back.
M6    pipeline, MUTANT 3          same-address tiles 4 cycles     Forward from the tile one slot
      (no forwarding from the     apart: the second reads the     ahead. Test: 64 same-address tiles
      winner banks)               record at cycle 10 of the       back to back; 4 cycles per tile and
                                  first, which writes at 15       the final data checked.
M7    pipeline, WRITE_STAGE 14    tiles 8 cycles apart: the       Record write at cycle 15. Test:
                                  younger reads at 14 while the   tiles 8 and 9 cycles apart and
                                  older writes at 14              random gaps with the wrapper
                                                                  assertion on (R4).
M8    pipeline, MUTANT 4          tiles issued on consecutive     4-cycle slot grid restarted only at
      (no slot grid)              cycles share the tag macro      an empty pipeline. Test: gaps of 0
                                  (R4 failing case)               to 16 cycles between tiles.
M9    pipeline, MUTANT 1          a miss that does not cancel     Miss cancels younger tiles (R1).
      (no cancel on miss)         the tile 4 cycles behind it     Test: miss on A, then at +4 a hit
                                  writes the tag while that       on the LRU way of the same set;
                                  tile's lookup is in progress    both read back correctly.
M10   messages, MUTANT 1          the slice fills tile 0 while    No fill of a tile while its
      (fill without the           its eviction beats are still    eviction has unacknowledged beats.
      acknowledgement wait)       in the merge buffer; the fill   Test: evict tile X, request X at
                                  returns the old data            once with the L2 write port held
                                                                  not ready; X must read back new.
M11   messages, MUTANT 2          an eviction beat sent without   Send only with a credit. Test:
      (beat without credit)       an evict_credit overflows the   eviction saturation with the merge
                                  merge buffer                    buffer full.
M12   pipeline, MUTANT 7          raw tile A on a raw line ends   A raw-line tile on the address of a
      (no same-address rule at    with every pixel passing and    one-plane tail is held back at
      cycle 7)                    frees its slot, while tile B    cycle 7. Test: +test=raw, a full
                                  on A's address read A's old     tile on a raw line and a tile on
                                  raw record and parked; B's      its line after gaps of 0 to 23
                                  rows come from the freed slot   cycles, flushed after each step.
M13   pipeline, MUTANT 9          A's pixels all pass, B on A's   The one-plane tail takes out the
      (no take-out at a one-      address parked behind A and     tile of its line in the engine or
      plane tail)                 runs its rows on the slot that  the park. Test: +test=raw, a full
                                  A's tail frees                  tile on a raw line followed by
                                                                  raw-line tiles on it, swept gaps.
M14   pipeline, first version     the take-out of B left the      The take-out also returns a younger
      of the take-out             younger tile C waiting in its   tile waiting in its miss (the RTL
                                  miss for B, which could not     drain ends and the FIFO rewinds).
                                  issue while the miss held the   Test: +test=overdraw and
                                  SRAMs (liveness violated)       +test=sameset, see the text below.
====  ==========================  ==============================  ====================================

A take-out during a drain, the RTL form of case M14, occurred once in
``+test=overdraw`` and once in ``+test=sameset`` in a counting run of the
testbench. Whether that drain was for a miss was not recorded, and no
directed case was written for it.

The mutant runs of ``make model-mutants`` are listed below. Every mutant
failed with the expected message. ``make model`` took 2 min 11 s and ``make
model-mutants`` 4 min 54 s. With two checker threads the state count at the
first error varies from run to run.

=======================  ===========  ====================================
Mutant                   States       First error
=======================  ===========  ====================================
messages MUTANT 1        84,790       fill returned a stale write
messages MUTANT 2        7,889        eviction beat sent without a merge
                                      entry
pipeline MUTANT 1        80,942       tag macro accessed twice
pipeline MUTANT 2        754,100      tile read stale data
pipeline MUTANT 3        507,737      tile read stale data
pipeline MUTANT 4        1,530        tag macro accessed twice
pipeline MUTANT 5        571,860      raw rows taken from another tile's
                                      winners
pipeline MUTANT 6        1,182,656    tile missed again after its own fill
pipeline MUTANT 7        966,393      raw rows read from a free slot
pipeline MUTANT 9        915,055      raw rows used on a slot that their
                                      line does not hold
pipeline RAW_SLOTS 1     39,152       no free raw slot
pipeline WRITE_STAGE 14  265,853      record macro accessed twice
pipeline MUTANT 8        730,114      raw tile at cycle 7 found the park
                                      full
=======================  ===========  ====================================

7 What the models leave out
===========================

The models are small, and the cases below are not checked by them.

* Four ways, 64 sets, 32 raw slots and an 8-entry FIFO are reduced to two
  ways of one set, four raw slots and three tiles per run (pipeline), and one
  way with two tiles (messages). The 32-slot round-robin drain is argued in
  section 5, not checked.
* With three tiles a run, a tile three slots behind its address is reached
  only with empty slots between. In A, B, A the source of the second A was
  read from the record. A source that was itself forwarded or bypassed is
  checked only with empty slots between (A, A, empty slot, A and A, empty
  slot, A, empty slot, A), and the A, B, A, B stream of the testbench is not
  modelled.
* With two ways every miss that needs a slot evicts a line or finds a free
  slot, so the passing run never runs out of slots. Exhaustion is reached
  only with one slot (case M2), where a reserve of 2 cannot be modelled. That the reserve of 2 is enough rests on the claim count of
  section 5.
* Pixel values, depth tests and the encoder are abstracted to three tile
  outcomes. Clear tiles (full mask, ALWAYS) that skip the fill are not
  modelled, and nor are flush markers in the pipeline model.
* Raw evictions and fills of beats 2 to 15 and the 448-to-256 gearbox are
  not modelled. The message model uses two beats a transfer.
* Other slices' traffic on the spine appears only as arbitrary delay, and
  the weighted round robin is not modelled.
* Resets, scan and the LRU of more than two ways are not modelled.
* The row engine reads all rows at its first count and writes them at its
  last. The RTL order of rows 0 to 3 and 4 to 7 and the sharing of the lanes,
  the tile register and the encoder base register with the engine are not
  modelled. The RTL reads the record at stage 5, so its tail write waits on a
  tile at stage 5, where the model waits on cycle 6.
* The model holds issue in a tail's assembly cycle only when that tail takes
  a tile out. The RTL holds it whenever a tile of the tail's line follows in
  the engine or the park, because it compares the lines one cycle before it
  knows whether every pixel passed.
* The message model checks one slice. Ordering between slices at L2 rests
  on the crossbar rule that a read follows every accepted write to the
  same address.
