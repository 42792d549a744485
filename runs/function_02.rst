..
   ---------------------------------------------------------------------------
   function_02.rst : bench, coverage and mutants after three RTL mends
   ---------------------------------------------------------------------------

==================================================
function_02: Three RTL Mends and Their Bench Tests
==================================================

1 Faults
========

Three faults were found in the frozen RTL of release 1.0 (commit ``95f984b``).
Each now has a check in the sign-off bench, added to an existing run, since the
bench holds its twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 22 40 18 20

   * - Fault
     - Mend
     - Bench run
     - Commit
   * - A COMMAND write whose address phase came at the first ``clk_fabric``
       edge after ``rst_fabric_n`` fell started its command
     - every lasting effect of a transfer waits for the edge at which the
       synchronized reset can cancel it (one more wait state on a COMMAND
       write); the core side ignores a request that is still high when it
       leaves reset
     - ``+test=reset_fabric``
     - ``6260c38``
   * - A fill or an eviction open when a command applied a new L2_BASE was
       split between the two regions
     - the L2 port keeps the base of each job's beat 0 for its later beats,
       one 7-bit register per slice and direction (112 flops)
     - ``+test=clear_flush``
     - ``a57a6bb``
   * - A slice took a compressed tile every 6 cycles on A, B, A, B
     - the youngest in-flight tile of the same address is forwarded from;
       two slots ahead, the read registers take that tile's record write
     - ``+test=overdraw``
     - ``658ad3b``

2 Checks before the mends
=========================

The tests (``ebb0aa1``) were run on the RTL before the mends. Each failed,
and every other check of the bench passed.

.. code-block:: text

   BENCH FAIL reset_fabric clear with its address phase at edge E+0 of the reset: 4 of the 4 tiles (0..3,20) changed in L2, ...
   BENCH FAIL reset_fabric flush with its address phase at edge E+0 of the reset: 4 beats written and 0 reads requested in L2 before any command after the reset
   BENCH FAIL fill of tile (193,16) in slice 1: beat 2 requested at L2_BASE 01, its beat 0 at 00
   BENCH FAIL eviction of tile (22,0) in slice 2: beat 10 written at L2_BASE 02, its beat 0 at 01
   BENCH FAIL overdraw A,B,A,B: 6.00 cycles per tile against 4
   BENCH FAIL overdraw A,A,B: 5.38 cycles per tile against 4
   BENCH FAIL overdraw A,B,B: 5.31 cycles per tile against 4
   BENCH FAIL overdraw A,B,A,C: 6.00 cycles per tile against 4

A later check in ``+test=reset_fabric`` (``d94fd76``) writes a clear or a
flush 2 to 4 edges before the pin falls and holds each command to one run. On
the RTL before the fabric mend, and with only the mend's core-side arming
removed, it failed:

.. code-block:: text

   BENCH FAIL 9 checks failed, first: reset_fabric clear written 2 edges before the fall, pin 1.2 ns ahead of the edge: 1 of the 2 tiles hold the clear values over the tiles sent after the first run, so the clear ran again
   BENCH FAIL 4 checks failed, first: reset_fabric clear written 3 edges before the fall, pin 0.3 ns ahead of the edge: 1 of the 2 tiles hold the clear values over the tiles sent after the first run, so the clear ran again

With each mend alone, its own run passed and the other two failed. The table
gives the slice rate, in cycles per tile over the last 64 of 96 compressed
hits in one slice.

=============== ======== =======
Stream          Before   After
=============== ======== =======
A, B, A, B      6.00     4.00
A, A, B         5.38     4.00
A, B, B         5.31     4.00
A, B, A, C      6.00     4.00
A, A, B, B      4.00     4.00
A, B, C, D      4.00     4.00
=============== ======== =======

3 Sign-off function group
=========================

``signoff run signoff/vbw_top.toml --only lock,design,bench,mutants,coverage
-j 4`` on ``658ad3b``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        16 of 16 items passed, 204 s
   PASS  coverage     7 of 7 items passed, 224 s
   PASS  mutants      2 of 2 items passed, 1010 s
   figures: bench_tiles_per_kcycle=1000 bench_raw_cycles_per_tile=16 bench_overdraw_tiles_per_kcycle=1000
            bench_l2w_beats_per_kcycle=1000 bench_miss_workload_tiles_per_kcycle=669 bench_miss_workload_fills_per_ktile=72

The survivors are the three of signoff_top_04 under new numbers: 29 (item S3
of the design review), 99 and 102 (items E1 and E2, formerly 100 and 103).
``make latency`` (15 cycles against 17), ``make xcheck``, ``make model`` and
``make model-mutants`` (13 of 13 caught) pass on the mended RTL.

4 Not checked here
==================

No gate-level simulation, equivalence, crossing or timing check has run on
the mended RTL in this record; those belong to the layout runs that follow.
The rate checks of ``+test=overdraw`` use compare ALWAYS with full or
0xFFFF masks, so a stale read would give the same stored result; the data of
the two-slot bypass is checked by the run's random overdraw part and its
flush check. The fabric reset test uses one fall offset (1.8 ns before the
edge). The L2_BASE tests cover raw fills and raw victims only. The open-command
check cannot show a flush run twice (a flush outlasts the request), nor tell
from the ports a command accepted just before the core side entered reset
from one refused; with the pin held 3 cycles or more and released in step with
``clk_fabric``, the request has always fallen before the core side leaves
reset, so a mutant that arms the core side without waiting for the request to
fall is not caught.
