..
   ---------------------------------------------------------------------------
   function_01.rst : first sign-off function checks of the top level
   ---------------------------------------------------------------------------

=========================================
function_01: Testbench and Mutant Checks
=========================================

1 Runs
======

The function group of ``signoff run signoff/vbw_top.toml`` was run on the RTL
of both levels with the twelve-run testbench, first with
``--only lock,design,bench`` and then with ``--only mutants``, each with
``-j 6`` or ``-j 8``. The bench builds the whole design (eight slices and 88
fakeram models) with Verilator in about a minute, and the twelve runs take
about 25 s of simulation together.

2 Bench
=======

Every run printed BENCH PASS. The figures below come from the run after the
slice reset register and the scan-port gating were added.

.. code-block:: text

   PASS  design       14 of 14 items passed, 29 s
   PASS  bench        16 of 16 items passed, 76 s
   figures: bench_tiles_per_kcycle=1000 bench_overdraw_tiles_per_kcycle=1000
            bench_l2w_beats_per_kcycle=1000 bench_miss_workload_tiles_per_kcycle=669
            bench_miss_workload_fills_per_ktile=72

The table gives each figure against its target.

==================================== ========== ===================== ==================
Figure                               Measured   Target                Run
==================================== ========== ===================== ==================
tiles per 1000 cycles, even spread   1000       at least 990          ``+test=workload``
tiles per 1000 cycles, overdraw      1000       none stated           ``+test=overdraw``
L2 write beats per 1000 cycles       1000       about one a cycle     ``+test=evict_sat``
tiles per 1000 cycles, 1 miss in 16  669        none stated           ``+test=misses``
==================================== ========== ===================== ==================

The miss workload runs at 669 because a blocking miss holds its slice, and
the in-order distributor stops the raster link once that slice's eight credits
are used (up to about 47 cycles). No rate is specified for it, so it is
recorded and not judged.

3 Mutants
=========

The first mutants run passed the bars but left seven survivors.

.. code-block:: text

   PASS  mutants   all: 27 of 30 caught (2 others proved equivalent)
                   control: 16 of 20 caught, 752 s

Four of them change behaviour at the ports, and the bench now catches each:

=========================================== =========================================== ==================
Survivor                                    Added check                                 Run
=========================================== =========================================== ==================
raw slot 14 never freed (slice 3)           30 raw lines in one slice cause no eviction ``+test=raw``
fast-clear empty-rectangle compare          four one-off rectangles                     ``+test=clear_flush``
tag read in idle cycles (slice 6)           flush of 32 dirty lines into a held port    ``+test=backpressure``
slot grid phase stuck (slice 4)             rate of at least 990, one tile every 4      ``+test=workload``,
                                            cycles for same-address tiles per slice     ``+test=overdraw``
=========================================== =========================================== ==================

The second run kept the same draw:

.. code-block:: text

   PASS  mutants   all: 29 of 30 caught (1 other proved equivalent)
                   control: 18 of 20 caught, 703 s

Three survivors remain. None changes a behaviour that the specification
fixes, which was checked with a temporary monitor in a scratch copy of the
RTL over all twelve runs:

* ``vbw_slice_ctrl.sv:482`` (raw row step): the lane groups' row bases step
  once more after the last raw row, and every later use follows a reload at
  stage 7. The only effect is one extra clock-gate enable.
* ``vbw_sram_256x64.sv:33`` (read capture of raw row macro 3): the register
  captures in every cycle, but is read only two cycles after a read of that
  macro, where both versions hold the same word.
* ``vbw_evict_packer.sv:236`` (pending-table retire): the changed condition
  would retire an entry that is not the head, which no reachable state
  allows, because acknowledges count down the head entry only.

4 Not run
=========

Coverage, gate-level simulation and every check after synthesis were not
part of these runs.
