..
   ---------------------------------------------------------------------------
   eco_slice_02.rst : kit-update ECO of the slice in two rounds and a final
   threshold-voltage stage
   ---------------------------------------------------------------------------

==============================================================
eco_slice_02: Kit-Update ECO of the Slice, Two Repair Rounds
==============================================================

1 Run
=====

The frozen slice is that of make_signoff_02 (``build/vbw_slice/6_final.odb``,
commit ``367d049``), as in eco_slice_01. Three runs of
``make eco-slice eco-slice-views THREADS=8`` were made on it:

* round 1 and round 2 with ``repair_timing`` for setup in both rounds (23:03
  to 00:08): the trial that showed why round 2 swaps threshold voltages
  instead;
* round 1 and round 2 at commit ``40fc275`` (00:09 to 01:16), round 2 with
  threshold-voltage swaps that keep wires;
* the threshold-voltage stage on round 2's routed database (``7_5_eco_vt``,
  ``eco/eco_vt.tcl``) and the finish, in a copy of the stage folder
  (01:51 to 02:00). Its round 1 and round 2 databases are those of the run
  before. Between the two runs the procedures of the swaps moved from
  ``eco/eco_repair.tcl`` to ``eco/vt.tcl`` unchanged, and the repair's
  repeaters learnt port-driven nets; both repeater passes of both rounds
  found no load over its slew limit at the slice, so the rounds are the same
  under the committed scripts. The stage stamps of the copy were set to the
  moved scripts by hand rather than by running the rounds again.

The slice's ECO now runs for 56 min without the final stage (round 1: repair
4.2 min, route 21.6 min; round 2: extraction and repair 5 min, route 19.4 min;
finish, GDS and views 5 min) and 9 min for the final stage with its finish,
GDS and views. The router peaked at 27.5 GB in each round.

.. image:: eco_slice_02.png

The ECO slice after the final stage, from ``flow/scripts/image.tcl`` with
the grid left out.

2 Figures
=========

SS and FF with the updated extraction, ps. "Repaired" is the repair stage's
own reading before routing; "routed" is the finish stage's, on the extraction
of the routed database.

======================================== ============ ============ ============
Figure                                   Round 1      Round 2      VT stage
======================================== ============ ============ ============
Setup WNS, SS, repaired                  +5.1         +5.7
Setup WNS, SS, routed (estimate)         -37.9        +6.5         +6.5
Setup TNS, SS, routed                    -69.0        0.0          0.0
Hold WNS, SS / FF, routed (estimate)     +2.4 / +3.9  +6.7 / +1.8  +6.7 / +1.8
Slew pins over 320 ps, SS, routed        16 (368.6)   4 (325.2)    0 (+9.2 ps)
Cells swapped to another Vt, this step   22           156          1
Cells inserted, this step                33           8            0
Cells resized or replaced, this step     9            1            0
Nets routed again, this step             85           20           0
Router violations                        0            0            none routed
======================================== ============ ============ ============

Against the frozen slice, after all three steps: 746 banned instances to 0;
741 SLVT flops, latches and clock gates on their LVT twins in place; 5 banned
cells replaced by another cell (4 clock gates taken to ``ICGx8DC`` and one
flop), each moved and listed in ``frozen_except.toml``; 178 cells on another
threshold voltage in place; 5 resized; 41 inserted; nothing removed and no
unchanged cell moved. The banned-cell count over the ECO slice reads
``check_banned: vbw_slice 511388 instances, 0 banned (list of 162 masters)``.

The trial with ``repair_timing`` in round 2 read +5.9 ps after its repair
and -29.7 ps once routed (TNS -38.7 ps), on the same path into the raw row
SRAM's write data as round 1. ``repair_timing`` had taken the buffer
``place12904`` (fanout 24) to SLVT, and judged its net on a placement
estimate, while the routed net holds 20.9 fF; the swap also counted as a
change, so its nets were routed again. Swaps to another threshold voltage now
keep their wires in both rounds, and round 2 makes them on the extracted
wires. One weakness is listed in ``eco/eco_repair.tcl``: right after the
swaps the session reads -870.3 ps, because the swapped cells' nets lose their
parasitics until the SPEF is read again, so the hold guard of each swap
judges on incomplete parasitics. The repair reads +5.7 ps once the SPEF is
read again, and hold is repaired after that.

Round 2's own slew repair split scan-enable nets on estimates, and once
routed four scan-enable pins of the clock gates in lane group 3 read 322.6 to
325.2 ps. They hang on ``wire22460`` (``BUFx4f``, 20 loads across lane groups
0 and 3). The final stage swapped that buffer to SLVT, which keeps its wires,
and the worst slew slack became +9.2 ps.

3 Sign-off
==========

Round 2 without the final stage, ``signoff run signoff/vbw_slice_eco.toml -j 4
--record`` (01:21 to 01:52):

.. code-block:: text

   SIGNOFF FAIL vbw_slice_eco (not signed off): 27 passed; failed: slack,
   electrical, record; not applicable: antenna, rebuilt, levels, faults
   fail slew/func/SS: 4 pins over; worst u_lanes.g_group[3].g_bank_gate[1].
        u_bank_gate.u_icg_8/SE 0.3252 ns (at most 0.32)

``slack`` and ``record`` failed only on their pending rows, under which
nothing failed any more (setup +6.5 ps, hold +1.8 ps, estimates); the rows were
removed.

With the final stage, ``signoff run signoff/vbw_slice_eco.toml -D
eco_dir=<the copy> -j 5 --record`` (02:26 to 03:03):

.. code-block:: text

   SIGNOFF PASS vbw_slice_eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

Its figures, written to ``runs/signoff.csv``: setup +6.5 ps at SS, hold
+1.8 ps at FF (shift mode the same, estimates), latest clock arrival 207.6 ps
and skew 68.2 ps, IR drop 0.656%, power 54.3 mW (estimate), 0 router
violations and DRC markers. ``frozen`` passed all 7 items; sign-off counts 41 cells added, 928 resized
(twins and threshold voltages included), 5 moved and 1,459 nets whose wires
differ from the frozen slice's, against the 105 nets that the two rounds
routed again: the router also moves neighbouring wires.

4 Own checks
============

``make eco-own-checks`` ran on the ECO slice of round 2 (before the final
stage, which swapped one buffer) with the top of eco_top_03: the SLVT share
reads 15.46% at the slice (limit 32%), hold buffers 4.38% of cell area, the
scan shift passes on the slice's 4 chains and the top's 36 chains (95,383
flops); the flat timing results are in runs/eco_top_03.rst.
