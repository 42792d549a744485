..
   ---------------------------------------------------------------------------
   design_review.rst : Ishizuchi-VBW plan findings, fixes and tests
   ---------------------------------------------------------------------------

==============================
Ishizuchi-VBW Design Review
==============================

1 Findings
==========

Before design work the plan of Ishizuchi-VBW was worked through with concrete
cases: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Every finding was shown with a failing case, and the plan was fixed
for each. Findings R1 to R10 come from the first reading and R11 to R15 from a
second reading of the fixed plan. R16 to R19 are rules that the protocol model
runs added, each shown by a counterexample of the model (cases M1 to M4 of the
protocol models document). The table gives the failing case, its severity, the
fix that the specification now holds, and the test or run that covers it.
Bench runs are named by their ``+test`` argument. ``make model`` runs the
protocol models, and ``make model-mutants`` runs the mutants that break one
rule each and must fail. The status column gives the result of the bench runs
(run record ``runs/function_01.rst``), the floorplan check and the ECO run. The results of the model runs are given in the protocol
models document, section 4.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 15 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Tile A misses in set S at cycle 0 and tile B hits the LRU way of S at
       cycle 4. A takes that way as its victim at cycle 6, before B's hit is
       registered, and B then writes its result under A's tag.
     - high
     - Misses block. The missing tile cancels every younger tile and waits
       until every older tile has retired before it chooses a victim, so no
       tile in flight holds a way.
     - +test=sameset, ``make model``, ``make model-mutants`` (pipeline
       MUTANT 1)
     - bench passes (function_01)
   * - R2
     - Overdraw, where each slice's next tile has the address of a tile still
       in flight. Waiting for the encoder spaces such tiles 8 to 9 cycles
       apart, about 889 tiles per 1000 cycles against 990.
     - high
     - Per-pixel forwarding in every lane group and forwarding of the result
       record at the encoder, so same-address tiles still enter every 4
       cycles.
     - +test=overdraw, ``make model``, ``make model-mutants`` (pipeline
       MUTANT 3)
     - bench passes (function_01)
   * - R3
     - All 32 raw slots hold lines outside the current set. A tile that needs
       a third plane, or a fill that returns a raw tile, finds no slot, the
       pipeline stalls for good and ``rast_ready`` stays 0.
     - high
     - Issue waits while fewer than 2 raw slots are free, and the slice
       evicts the next occupied raw line in round-robin order (see R17 and
       R18).
     - +test=raw
     - bench passes (function_01)
   * - R4
     - Tile A is accepted at cycle 0 and tile B at cycle 10. B's record read
       at cycle 16 meets A's record write at cycle 16 on a single-port macro.
     - medium
     - Tiles issue on a 4-cycle slot grid, so reads and writes fall on
       different phases. Fills, evictions and turn-raw rows use the macros
       only while issue is stopped, and the record write of a raw-line tile
       waits one cycle for a record read.
     - +test=gaps (SRAM wrapper assertion), ``make model-mutants``
       (pipeline MUTANT 4)
     - bench passes (function_01)
   * - R5
     - ``rst_core_n`` falls and the fabric side sees it 2.5 to 5 ns later. A
       fast-clear command written in that window gets OKAY while the
       sequencer is in reset, and is lost.
     - high
     - The core side of the command handshake answers accepted or refused.
       ``ahb_hreadyout`` is held low until the answer, and a refusal gives
       ERROR.
     - +test=reset_core, +test=reset_fabric, +test=ahb
     - bench passes (function_01)
   * - R6
     - The kit-update ECO cannot replace xp33 cells in place. Eighteen
       functions exist only at xp33, and other replacements are about twice
       as wide (NAND3xp33 0.270 um, NAND3x1 0.594 um), so neighbours move and
       the frozen placement fails.
     - high
     - The frozen design is synthesized with every xp cell barred, as the
       platform's dont-use list already does. SLVT flops and latches swap to LVT cells of the same
       footprint. Resized and inserted cells are listed under ``except``
       with their reasons.
     - ECO run at both levels
     - not run yet
   * - R7
     - One-register spine hops with a two-cycle credit loop pass one item
       every two cycles. Raster-order tiles reach about 667 per 1000 cycles,
       and the last eviction hop carries half a beat per cycle.
     - medium
     - End-to-end credits for tile delivery and fill return over plain
       spine registers that always advance, and two-entry buffers on every
       eviction merge input.
     - +test=workload in raster order, +test=evict_sat
     - bench passes (function_01)
   * - R8
     - The latency table began at the pipeline register instead of the
       slice-edge register and merged two register stages. Counted properly,
       the record write fell at cycle 17 to 18 at 16 lanes.
     - high
     - The table starts at the slice-edge register, the record is written at
       cycle 15 (see R12), and ``LANES`` stays at 16.
     - +test=workload (latency assertion in the slice RTL)
     - bench passes (function_01)
   * - R9
     - Eight 16.72-um macros with four 10-um channels need 173.8 um in the
       sketched 166-um core, and record A with the tag macro needs 126 um
       below the north row, where 96 um remain.
     - medium
     - The macros are placed first and the outline is derived from them. The
       tag macro joins the north row at its west end, and the records stand
       in the south corners. The core is then widened until the top's spine
       reaches 60 um, with the north row's pin channels taking up the extra
       width, and the top outline, spine and trunk follow.
     - CI floorplan check
     - check passes (slice_place_03)
   * - R10
     - At 8 lanes a slice has no spare cycle. One miss in 125 tiles at a far
       column gives 984 tiles per 1000 cycles, and 25% first-touch misses
       give about 667.
     - medium
     - ``LANES`` stays at 16, which leaves four spare cycles for each tile.
     - +test=workload, +test=misses
     - bench passes (function_01)
   * - R11
     - Tiles A, B, A in one slice. The second A reads its record while the
       first A is still being written, and the lane groups hold B's winners,
       so it misses the first A's result. Stalling the second A until that
       write lands holds A, B, A, B to one tile every 6 cycles, A, A, B to
       5.38 and A, B, B to 5.31, against the 4 of the requirements.
     - high
     - The youngest tile of the same address in flight decides. One slot
       ahead, the new tile forwards from the winner banks and the write
       register. Two slots ahead, the new tile's read registers take that
       tile's record write, which lands one cycle after the read. Three
       slots ahead, the write comes before the read. No compressed tile
       waits on an address match (specification, section 5.4).
     - +test=overdraw (A-B-A case, A, B, A, B and A, A, B rate checks),
       ``make model``, ``make model-mutants`` (pipeline MUTANT 2 and
       MUTANT 3)
     - model and mutants pass, bench passes with every rate check at
       4.00 cycles a tile
   * - R12
     - Tiles 8 cycles apart. The second tile's record read at cycle 14 meets
       the first tile's write at cycle 14 on the single-port macros.
     - medium
     - The record is written at cycle 15, and the slot grid restarts when a
       tile arrives at an empty pipeline. The latency is 15 cycles, within
       17.
     - +test=gaps (SRAM wrapper assertion), ``make model``,
       ``make model-mutants`` (pipeline WRITE_STAGE 14)
     - bench passes (function_01)
   * - R13
     - A clear or a flush had no defined order against tiles already
       accepted, so an earlier tile could land after a clear or be missed by
       a flush.
     - high
     - A command starts only after every earlier accepted tile has left the
       distributor, ``rast_ready`` is 0 until it ends, and slices keep
       arrival order.
     - +test=clear_flush
     - bench passes (function_01)
   * - R14
     - A COMMAND write during a core reset waits for an answer that the core
       side never gives, and the AHB bus hangs.
     - high
     - The fabric side watches a synchronized ``core_ready``. It answers
       ERROR at once while it is 0 and withdraws a pending request when it
       falls. The core side holds ``core_ready`` at 0 for 32 cycles after its
       reset.
     - +test=reset_core
     - bench passes (function_01)
   * - R15
     - After a core reset alone, tiles run with the reset values of the
       configuration copy instead of the programmed ones, so evictions go to
       the wrong L2 region.
     - high
     - The core reloads its configuration copy through a handshake before
       ``rast_ready`` rises.
     - +test=reset_core
     - bench passes (function_01)
   * - R16
     - Tile A hits and tile C, in the same set, misses 4 cycles later. C's
       miss sequence starts in the cycle of A's record write at cycle 15, and
       the fill's record write meets A's write on the single-port record
       macro (case M1).
     - high
     - The miss sequence starts in the cycle after the last older tile's
       record write.
     - ``make model``, +test=sameset (SRAM wrapper assertion). No mutant of
       ``make model-mutants`` repeats this case.
     - model and bench pass (function_01)
   * - R17
     - With a reserve of one raw slot, an older tile turns raw at cycle 13 and
       takes the last slot while a younger tile waits in its miss. The fill
       returns a raw tile and finds no slot (case M2).
     - high
     - The reserve stays at 2 and counts claims, not tiles in flight. A claim
       is a tile turning raw or a fill returning raw, and each cancels every
       younger tile, so at most two are outstanding.
     - ``make model-mutants`` (pipeline RAW_SLOTS 1), +test=raw. The
       passing ``make model`` run cannot use up its two slots, so that 2 is
       enough rests on the claim count.
     - model and bench pass (function_01)
   * - R18
     - A tile misses on a raw tile with the reserve nearly used. After its
       fill the reserve drain evicts the line just filled for it, and its
       replay misses again, a livelock with two slots and a wasted fill with
       32 (case M3).
     - medium
     - The tile replayed after its own fill is exempt from the reserve wait
       once.
     - ``make model``, ``make model-mutants`` (pipeline MUTANT 6), +test=raw
     - model and bench pass (function_01)
   * - R19
     - Tile P turns raw at cycle 13 and cancels tile Q, issued 4 cycles later
       and at cycle 9 in the same cycle. Q still writes entry 0 of the winner
       banks, and P's raw rows 0 and 1 then hold Q's winners (case M4).
     - high
     - The turn-raw cancel gates, in the same cycle, the winner-bank write of
       the tile at cycle 9 with its compare stage in flight, and the reload of
       the encoder base by that tile.
     - ``make model``, ``make model-mutants`` (pipeline MUTANT 5), +test=raw
     - model and bench pass (function_01)

2 Other changes
===============

Two further corrections were made to the plan while the fixes were worked out:

* The valid bits of the 256 cache lines are held in flops, so a reset or a
  flush clears every line at once and the tag macro is written only on
  allocation.
* The input FIFO has 8 entries and keeps each tile until it retires, so a tile
  cancelled by a miss or a raw line is issued again from the FIFO.

The RTL as built departs from the reviewed plan in the points below. They are
stated in the specification and have not been through a review.

* A tile on a raw line waits in a park for a raw row engine that runs beside
  the pipeline, so tiles on distinct raw lines retire every 16 cycles
  (``+test=raw``). The park, its issue throttle and the stage-7 address match
  (specification, section 5.7) are checked by ``make model`` and ``make
  model-mutants`` (case M12), and they have had the review of section 3.
* A raw-line tile on the line of a parked or running raw tile parks behind
  it, and a tail that returns the line to one plane takes out a tile of its
  line in the engine or the park (item P1). This rule is checked by ``make
  model`` and ``make model-mutants`` (cases M13 and M14) and by ``+test=raw``,
  and it has had the review of section 4.
* A tile turning raw writes its rows at cycles 16 to 23, two cycles later than
  the pipeline model.
* Only ``LANES`` = 16 is implemented.
* Synthesis gives 71,172 cells per slice (slice_route_03) and 29,596
  cells of the top's own (top_route_07), against estimates of 26,000 and
  12,000. The slice outline is 204.768 x 177.120 um, widened on purpose so
  that the 2:1 top keeps a spine of 60.75 um (top_place_02), against
  116 um in the reviewed plan.
* The read port has a two-entry request queue instead of a register, and the
  spine nodes register the core reset for the slices in parallel rather than
  in a chain.
* The raster link lands in a plain input register ahead of a two-entry skid
  buffer, and each spine merge takes its select from grant flops computed a
  cycle ahead (top_place_03). Ready stays registered and the port latency is
  unchanged.
* The slice's 55 clock gates are cloned in the layout by location, one copy
  per group of at most 24 flops, to meet the 230 ps slice insertion budget.
* After ``rst_fabric_n`` rises, ``ahb_hreadyout`` is held low for 2 cycles, and
  a COMMAND write waits for 3 quiet cycles of the previous handshake.

3 Raw park review
=================

The raw park, the raw row engine and the tail register of specification
section 5.7 were reviewed as a change of the architecture. The review was made
from the requirements and the specification only, and its cases were worked by
hand from the specification's rules. Each finding was then checked against the
RTL (``vbw_slice_ctrl``, ``vbw_tile_encoder``, ``vbw_raw_store`` and the
testbench assertions), and the specification was corrected to state what the
RTL does. The RTL was not changed. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Tiles A1, A2 and A3 on one raw line, back to back in one slice. A2
       matches A1 in the engine at stage 6, twice, and is issued again until
       A1's record is written, so the line takes a tile every 25 cycles
       against 16 in the requirements.
     - high
     - A raw-line tile with an address match parks behind the older tile
       and runs after it in the engine with the stale record's slot. A tail
       that returns the line to one plane holds back a matching tile at
       stage 7 and takes out a tile of its line in the engine (count 0) or
       the park (specification, section 5.7). One line now takes a tile
       every 16 cycles. The 32 cycles a pair for raw-line tiles alternating
       with one-plane tiles stay a departure.
     - +test=raw, streams on one raw line (16 a tile), A, A, B (48 for three
       tiles) and alternating (32 a pair), the swept full-tile sequences on a
       raw line (the second flushed after each step), pipeline model cases
       M12 to M14
   * - P2
     - The cancel table gave a raw-line tile at stage 7 while the engine runs
       two rows, "raw line" (park) and "behind a raw tile" (issued again).
       Under the second, a tile on another raw line could start only after
       the engine is idle, and no raw stream would reach 16 cycles.
     - medium
     - Specification only. The RTL parks every raw-line tile without an
       address match, whatever the park and engine hold, and its issue
       throttle keeps the park free or being taken in that cycle. The table
       and the rules of section 5.7 now say so.
     - +test=raw, distinct raw lines (``FIGURE raw_cycles_per_tile`` 16,
       held by the sign-off goal), park assertion in ``vbw_slice_ctrl``
   * - P3
     - The tail register was listed without the tile address, so the
       stage-6 compare could not match it. A full tile returns raw line L to
       one plane and frees its slot, and a tile on L that read the record
       just before that write runs with the freed slot, which a later
       turn-raw line also takes.
     - medium
     - Specification only. The RTL's tail holds the 13-bit tile address, the
       compare covers the park, the engine and the tail, and the tail stays
       occupied until its write. No assertion on the slot owner of a raw
       record write was added.
     - +test=raw, a full tile on a raw line followed after gaps of 0 to 23
       cycles by a tile on the same line, then a turn-raw on another line,
       checked after a flush. With the tail compare removed from a copy of
       the RTL, this run fails on the raw store's slot assertion.
   * - P4
     - The 17-cycle assertion, as listed, covered a raw-line tile issued past
       the FIFO, whose record the tail writes about 26 cycles after
       acceptance.
     - low
     - Specification only. The RTL checks only records written at stage 14
       by a tile issued past the FIFO with no rewind while it waited there,
       so raw-line tiles are outside it. The scope is now stated, and no
       bound is asserted for a parked tile.
     - +test=raw and +test=gaps with the assertion on, including a raw-line
       tile into an idle slice

The points that the review found too vague to implement or verify are listed
below with the section that now states them.

============================================== ======= ==========================================================
Point                                          Section What the RTL does
============================================== ======= ==========================================================
when issue may resume behind a parked tile     5.7     issue decision in count 8 at the earliest, stage 1 in count 9
"no replay pending" of the reserve drain       5.8     only the exempt issue after a fill holds off the drain
the tail's record write                        5.7     records A and B and the mask, in three outcomes
operands of the engine's tile                  5.7     FIFO read at count 0 by index, lane load at count 1
a raw tile with no passing pixel               5.7     no write, retire, LRU update and credit as usual
the assertion on the raw record write          5.12    no retire or LRU update of another tile
hazard entry of a parked tile                  5.4     removed by the stage-7 cancel
rate of mixed streams                          5.7     32 cycles a pair, measured by +test=raw
core reset of the park, engine, tail and slots 5.7     all cleared, owner table not reset
============================================== ======= ==========================================================

4 Same-line park review
=======================

The rule of item P1 (commit ``053f309``) was reviewed from the requirements,
the specification and the RTL of ``vbw_slice_ctrl`` and ``vbw_raw_store``.
Every position that a tile of line L can hold when the raw tile ahead of it
writes L's record (stages 5 to 7, the park, the engine at count 0, and the
tail in each cycle up to its write) was worked cycle by cycle. The cases were
then run in simulations outside the repository, with a read-only event
counter bound into the slice control and scratch copies of the RTL with one
rule removed each. The review found no fault in the RTL. Its findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - Item
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Correctness of the take-out rests on three timing facts (the parked
       tile is always taken at count 15, the take-out falls only on count 0,
       nothing reaches the park in the assembly cycle), with no single
       assertion of the goal that no row access or raw record write uses a
       slot whose line is not raw.
     - low
     - None in the RTL. The raw store's owner assertions on the engine rows
       and the raw record write come closest. Two rare shapes arise only
       from random traffic: L partial, L full, L partial (take-out from the
       engine with a tile parked) and L full, M raw, L raw (parked follower
       taken out while the engine runs another line).
     - +test=raw, take-out shapes in slice 0 from an idle slice with L and
       M raw: L partial, L full, L partial (engine take-out, park empty);
       the same with a fourth L partial (engine and park taken out in one
       cycle); L full, M partial, L partial (park taken out while the engine
       runs M). A gap of 0 to 3 cycles before the third tile is absorbed by
       the input queue and adds no timing.
   * - S2
     - The specification gave a wrong reason why a one-plane take-out never
       meets a turn-raw cancel: a tile can park while older tiles are still
       at stages 8 to 14.
     - low
     - Specification only (section 5.6). A take-out follows count 15, and
       the engine starts only with stages 8 to 14 empty.
     - assertions ``!(drop_raw && cancel_at13)`` and
       ``!drop_raw || !(|stage_valid[STAGES:8])`` in ``vbw_slice_ctrl``
   * - S3
     - The address-match term of the stage-7 leave never decides on its own,
       so its mutant (sign-off mutant 29 on the top configuration) survives
       every run.
     - low
     - None in the RTL, which keeps the term as a guard. Section 5.6 states
       why it cannot fire alone, and the full argument follows.

       The registered match (``raw_match``) is read only by ``leave_at7``,
       which also holds ``raw_at7``, ``park_valid`` and ``engine_valid``. The
       mutant therefore changes the design only in a cycle in which a tile X
       is at stage 7 with the match set, ``raw_at7`` clear, and the park and
       the engine empty. The match was taken one cycle earlier, with X at
       stage 6. A match with the park leaves the park full or its tile in the
       engine in the next cycle, and a match with the engine leaves the
       engine full unless it was at count 15, except where a cancel of that
       cycle took X out. X has therefore matched a raw tile T of the same
       address that is in the tail, or enters it, and T's record write falls
       in the cycle of X's stage 6 or later. X read its record at stage 5,
       before that write.

       X hit T's line L, because a miss, an eviction or a flush starts only
       once the park, the engine and the tail are empty. X was issued after
       T parked, because the park cancel took out every younger tile. From
       T's record read (raw) until its record write, L's record is written
       only by the tails of older raw tiles on L, which leave it raw or
       write nothing. A one-plane tail would have held T back or taken it
       out. T's read registers held L's current record, because T was not
       forwarded, an older tile of T's address two slots ahead would have
       passed its record write into them, and one three slots ahead wrote
       before T's read (section 5.4). No younger tile of T's address passes
       stage 7 before T's write, as shown next.

       Let Y be the first tile of T's address that reaches stage 7 after T
       parked, with its record read before T's write, and has ``raw_at7``
       clear. Y read L's raw record, so Y is forwarded or took a record
       write. Its source W has T's address and was one or two slots ahead of
       Y when Y entered the pipeline. The park cancel took out every tile
       younger than T, so Y entered after T parked, when every tile older
       than T was at stage 12 or later. W is therefore not older than T. W
       entered after T parked, read its record before Y did and so before
       T's write,
       and reached stage 7 before Y, with ``raw_at7`` set, since Y is the
       first. W left at stage 7 and took out every younger tile, so Y was
       either taken out or issued after W had left, with no table entry for
       W. This contradicts
       the choice of Y, so every such tile, X among them, has ``raw_at7``
       set, and the term never decides alone. Every output is unchanged.
     - No test can catch it. In the twelve bench runs a read-only counter
       in a scratch copy of ``vbw_slice_ctrl`` saw the match set at stage 7
       with the park and the engine empty 72 times (68 in ``+test=raw``, 4
       in ``+test=overdraw``), with ``raw_at7`` set every time, and never a
       forwarded tile with the match set.
   * - S4
     - Three of the new rules (held back behind a one-plane tail, held back
       at count 15, parked follower taken out) are caught by the bench alone
       only through single gap values of the full-tile sweep of
       ``+test=raw``; with the RTL assertions in, they fail first on those.
     - low
     - The sweep keeps its full range of 0 to 23 cycles, and each gap also
       runs with a head tile of partial coverage, whose follower parks behind
       the head's record write (gaps 11 to 13). The two hold rules are still
       caught by the bench alone only at single gaps.
     - +test=raw, sweeps ``raw_rate full tile, gap N`` and ``raw_rate
       partial tile, gap N``
   * - S5
     - A take-out during a reserve drain was never seen, and is believed
       unreachable, since the reserve rises only by an allocation, which
       runs with the raw path idle.
     - note
     - None. The reserve arm of the drain is harmless, because IDLE asks for
       the reserve again.
     - not exercised

5 Surviving mutants
===================

Sign-off run function_02 reports three surviving mutants on the top
configuration (numbered 29, 100 and 103 in signoff_top_04). Mutant 29 is item S3 of section 4. The other two are
equivalent at the slice's ports for the reasons listed below, so no test can
catch them. The RTL was not changed for either.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - Item
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Sign-off mutant 99 holds ``read_pending`` of raw row macro 3 in
       slice 3 at 1, so the read register of ``vbw_sram_256x64`` loads the
       macro output in every cycle instead of only in the cycle after a
       read. No bench run catches it.
     - note
     - None needed. The two read registers differ only in a cycle that
       follows a cycle without a read. There the mutant shows the macro
       output after a write (the old word) or after an idle cycle
       (undefined in the model), and the wrapper holds its last word. Two
       cycles after a read both hold the word read.

       Every reader of the raw row read data (``row_data``) takes it in
       exactly that cycle. The lanes load the stored depths of the engine's
       rows at counts 2 to 5 and 10 to 13, two counts after the reads at
       counts 0 to 3 and 8 to 11. The delayed IDs meet the write-backs at
       counts 4 to 7 and 12 to 15, which take the read data of counts 2 to
       5 and 10 to 13. The delay registers also load in the other counts,
       but the delayed IDs reach a written row only at the write-back
       counts, and the turn-raw rows take the base IDs instead. The
       packer's output register takes the four words of a raw beat two
       cycles after the issue cycle that read them, through two stages that
       never stall. Nothing else reads ``row_data``. This holds for every
       row macro of every slice, whatever the macro drives while idle. The
       mask uses the same wrapper, and there the held word is read later,
       because the packer keeps the mask of a two-plane line for its whole
       job. The mutant is in a raw row macro, not in the mask.
     - No test can catch it. In a scratch copy whose raw row read registers
       invert their word in every cycle that follows a cycle without a
       read, all twelve bench runs pass. The same change on every
       ``vbw_sram_256x64`` wrapper, the mask included, fails 9 of the 12.
   * - E2
     - Sign-off mutant 102 holds the head compare
       (``head[1:0] == 2'(e)``) of entry 3 in the retire condition of the
       pending-eviction table of ``vbw_evict_packer`` in slice 1 at 1, so
       entry 3 would be freed, and the head advanced, whenever its count is
       zero after its last beat, wherever the head is.
     - note
     - None needed. An entry's count rises with each beat sent while it is
       the current job, and falls with each acknowledge only while it is
       the head. A job starts only once the previous job's last beat has
       left (``job_ready``), so only the current entry has beats in flight.
       While entry 3 is not the head its count never falls. It is zero only
       before the first beat of its job, while the entry is still open, and
       the cycle that closes the entry (``out_last``) also counts its last
       beat. Behind the head, entry 3 is therefore open or holds a count of
       1 or more, and the retire condition without the compare is false.
       The head leaves entry 3 only when entry 3 itself retires, so this
       holds in every cycle, whatever the acknowledges and credits do.
     - No test can catch it. The property proof of the packer alone
       (``tests/formal/vbw_evict_packer.sby``, SymbiYosys ``abc pdr``, run
       by ``make formal-packer``) shows that no entry, entry 3 among them,
       meets the retire condition while the head is elsewhere. It starts
       from any state with one reset cycle, leaves acknowledges, credits
       and ``scan_en`` free, and assumes only that a job starts with
       ``job_ready``, as ``vbw_slice_ctrl`` drives it. The packer's own
       checks on acknowledges and credits are removed for the proof, and
       its clock gates are read as clock enables. The proof of the four
       entries passes in 72 s on one thread (``make formal-packer``, SBY
       0.68). ``make formal-packer-fault`` drops the count term from the
       property, and the proof then fails. In the twelve bench runs entry 3
       waits closed behind the head in 14,571 cycles, never with a count of
       zero.
