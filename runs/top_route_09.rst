..
   ---------------------------------------------------------------------------
   top_route_09.rst : top with the slew stage and the aligned bump array
   ---------------------------------------------------------------------------

==================================================
top_route_09: Slew Repeaters and Aligned Bump Array
==================================================

1 Run
=====

The top of make_signoff_02 (commit ``367d049``) missed two sign-off checks in
make_signoff_01: 5 slew pins on the ``ahb_hrdata`` output buffers (339.0 ps
against 320) and the VDD drop (2.121% against the top's 2.0%). This run takes
that top's ``5_5_eco`` database, copied with its stamps into a second build
folder, and runs ``make top-final top-bumps THREADS=14`` on commit
``15159eb``, which adds the stage ``5_6_slew`` and the new bump array. The
stages before ``5_6_slew`` were not run again, because their inputs are
unchanged. Then ``signoff run signoff/vbw_top.toml -j 8 --record`` ran on the
result.

2 Slew Stage
============

``flow/scripts/route_slew.tcl`` reads the routed database in a fresh session
with parasitics that ``flow/checks/extract.tcl`` wrote in a session of its
own. It puts a repeater (BUFx12f LVT) halfway between the driver and each far
load over the slew limit, legalizes only the new cells, removes the wires of
the nets whose cells are new or moved, and routes them among the others.

.. code-block:: text

   output23324/A    320.00  339.02  -19.02 (VIOLATED)     before, SS
   slew_repeater_1  net31086  158.3 um  1 loads  at 444.0 76.3
   ...five repeaters, 10 nets routed again, router violations 0 (15 min wall, 11.4 GB)

A first trial of the stage on the top's unrepaired ``5_2_route`` at 4
threads put 31 repeaters on 40 slow pins, routed 62 nets in 22 min with 0
router faults and left no slew or capacitance violation. Its database kept
the wires of 46,820 of 46,918 nets exactly. The others were the 62 routed
nets and the trunk and H-tree nets, whose ends the router moved by a few
nanometres.

3 Bump Array
============

Sign-off feeds each slice supply pin, an M6 strap across the whole slice, at
the pin's centre, so each slice draws its current along its vertical centre
line (x = 112.752, 327.888, 543.024 and 758.16 um). With one column phase for
both rails the VDD columns stood 14.6 um from slice 7's centre line, and the
VSS columns 0.8 um from it. ``flow/vbw_top/bumps.tcl`` now gives each rail
the column phase nearest to the four centre lines and offsets the VSS rows by
half a bump pitch, with a pad clearance check. The check stopped the script
on a copy with both rails' rows at one phase ("VDD pad at 19.96 9.16 and VSS
pad at 27.76 6.16 are closer than 2.0 um").

``signoff run --only ir`` on make_signoff_02's final top, with each array:

============== ================================ ================================
Rail           Old array                        New array
============== ================================ ================================
VDD columns    x = 9.16 + 43.2 k, up to 14.6 um x = 19.96 + 43.2 k, up to 6.4 um
               from a centre line               from a centre line
VDD drop       2.121% (fail), slice 7           1.626%, slice 6
VSS drop       1.764%, slice 3                  1.640%, slice 3
============== ================================ ================================

4 Sign-off
==========

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vbw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top is signed off for the first time. Its figures, which ``--record``
wrote to ``runs/signoff.csv``:

================================ ==================================================
Figure                           Value
================================ ==================================================
Setup slack, ``func`` at SS      +2.16 ps (``rast_ready`` output, estimate)
Hold slack, FF                   +6.71 ps (estimate)
Setup slack, ``shift`` at SS     +4,586 ps (estimate)
Static IR drop                   1.626% VDD, 1.640% VSS (10.3 mV)
Power, workload at SS            447.5 mW, slices included (estimate)
Clock latency, skew (sign-off)   547.7 ps, 87.0 ps, top on the slice views
Router violations, DRC           0, 0
Cells placed, top's own area     47,253 cells, 7,654 um2
================================ ==================================================

Sign-off times the top on the slices' timing views, so its clock latency
stops at the views' clock arcs. The flat check (``make check-flat-SS``)
follows the clock to the slices' flops and still reads 626.6 ps against 595,
which stays open in ``signoff/pending`` after three attempts
(runs/slice_cts_04.rst). The flat checks were not run again on this top: its
only change against make_signoff_02's is five repeaters on the
``ahb_hrdata`` output nets, which touch no clock net and no register path
inside the block.
