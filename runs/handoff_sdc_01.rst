..
   ---------------------------------------------------------------------------
   handoff_sdc_01.rst : hand-off SDC writer on the slice's tree database
   ---------------------------------------------------------------------------

=================================================
handoff_sdc_01: Hand-off SDC on the Slice's Tree
=================================================

1 Run
=====

``make slice-cts THREADS=4`` built the slice to its clock tree (SS setup
5.2 ps, FF hold 0.4 ps, 78,319 standard cells), and ``make handoff-trial
THREADS=4`` then wrote its hand-off SDC for ``func`` and ``shift`` at SS,
TT and FF from ``4_cts.odb``. The placement estimate, written as SPEF,
stood in for the extracted parasitics in the writing session and in the
check. Each writing session took about 80 s and 1 GB, and each check about
30 s. ``make handoff-sdc-fault HANDOFF_FAULT=slice_trial`` then checked a
copy of the ``func`` SS file with the setup budget of ``tile_valid`` 1 ps
longer.

2 Cause
=======

The committed SDC sources a procedure of the sign-off machine and sets each
port budget against a register of the reading session's own netlist. Read
alone in ``sta`` on the same netlist, SPEF and Liberty, it gave port slacks
that differ from the writing session's, as the table below shows for
``func`` at SS.

========================================== ================== ============
Constraints read by ``sta``                Slacks that differ Largest gap
========================================== ================== ============
committed SDC, ``clock_tree_built`` unset  1,533 of 1,540     225.5 ps
committed SDC, ``clock_tree_built`` at 1   887 of 1,540       0.17 ps
hand-off SDC                               0 of 1,540         0.001 ps
========================================== ================== ============

Without the variable the budgets count from the ideal edge with ideal
clocks. With it, the mean is taken before the SPEF is read and over the
SRAM clock pins as well, which the openroad session leaves out, so another
register is chosen. In a chip's session the mean would be taken over the
whole chip.

3 Result
========

The reference register differs between corners and between modes, which is
why each mode and corner has a file of its own. The arrivals in the table
are those written into the files, in ps.

====== ====== ======================================================= ====== ======
Mode   Corner Reference register                                      Late   Early
====== ====== ======================================================= ====== ======
func   SS     ``u_lanes.g_group[0].g_lane[0].u_lane.old0_row[34]``    225.5  190.9
func   TT     ``evict_data[142]``                                     169.9  144.7
func   FF     ``u_raw_store.id_delay2[126]``                          142.0  121.5
shift  SS     ``u_tag_pipe.order[60][2]``                             218.8  186.1
shift  TT     ``u_fill.slot[1]``                                      165.0  142.0
shift  FF     ``u_tag_pipe.order[19][2]``                             139.0  119.3
====== ====== ======================================================= ====== ======

All six checks passed, each with 1,540 port slacks within 0.001 ps:

.. code-block:: text

   handoff_sdc_check pass vbw_slice_func_ss.sdc: 1540 slacks compared, 0 differ, largest gap 0.0010 ps (within 0.01)
   handoff_sdc_check pass vbw_slice_shift_ff.sdc: 1540 slacks compared, 0 differ, largest gap 0.0000 ps (within 0.01)

With ``scan_en`` held at 1, OpenSTA clocked 1,632 of the 10,493 flops,
since the others sit behind clock gates whose SE is held, and 721 of the
770 ports had no slack in ``shift`` at FF. The writer and the check
therefore move the case onto the inputs that ``scan_en`` reaches past
buffers and gates (``flow/scripts/handoff_timing.tcl``) before they take
the slacks, and every port then has one in both modes.

The copy with the longer budget failed the check, and so did a copy
without the hold budget of one output:

.. code-block:: text

   port  tile_valid                               setup sign-off    126.367  hand-off    125.367
   handoff_sdc_check FAIL vbw_slice_func_ss.sdc: 1540 slacks compared, 1 differ, largest gap 1.0000 ps (within 0.01)
   port  evict_addr[0]                            hold  sign-off    113.279  hand-off       none

4 Top on its floorplan
======================

The top has no tree or routed database in this build, so its writer and
check ran on ``2_1_floorplan.odb`` (``make top-floorplan``), with a SPEF
that annotates no net, through a makefile kept outside the repository that
calls the same rules. The first run failed the check at every corner on
``rst_fabric_n``, by the clk_fabric reference arrival (104.8 ps at SS). A
``set_max_delay -ignore_clock_latency`` drops a reference pin's arrival
from an output delay, so sign-off bounds the reset into the AHB outputs by
2,500 ps less 1,000, while the written plain delay of 895.2 ps left
1,604.8. The writer now lowers each such bound by the arrival, as a
narrower exception from the pin to the outputs that it reaches (2,395.2 ps)
or in the exception's own value where its ``-to`` names only such outputs
(``rst_core_n`` to the four core outputs). In ``shift``, where both
periods are 10 ns, ``write_sdc`` merges the two resets' bounds into one,
and a first narrower exception from both pins overrode the ``rst_core_n``
bound of 20 ns, which the check showed as 10 ns less slack on the four
core outputs. Each startpoint now gets its own narrower exception, and an
output that a bound names in its ``-to`` is left to that bound. The check
also compares the slack at every endpoint of a bounded path, since the
worst slack of ``rst_core_n`` is that of its synchronizer path and hid its
output paths.

After the fixes ``func`` passed at SS, TT and FF (2,292 slacks, largest gap
0.004 ps). ``shift`` still differs on ``scan_en`` alone, by 0.017 to
0.059 ps. At the floorplan it is one unbuffered net of 11,578 pins, whose
pin capacitance sums to 9,204.6914 fF in the writing session and
9,204.7119 fF in ``sta`` with every pin capacitance equal, so the two
sessions add the same single-precision figures in another order. The
routed top buffers this net.

5 Not checked
=============

No routed or ECO database of either level was built, so ``make handoff``
has not run the writer and the check on the databases that they serve. In
``shift`` the reference register is chosen among the 1,632 flops that
OpenSTA clocks with the port's case. Their mean clock arrival at SS was
202.4 ps, against 208.2 ps over all flops with the case moved, so a
sign-off that chose among all flops would count the ``shift`` budgets from
an arrival about 6 ps later.
