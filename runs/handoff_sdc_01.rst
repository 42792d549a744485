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

   handoff_sdc_check pass vbw_slice_func_ss.sdc: 1540 port slacks compared, 0 differ, largest gap 0.0010 ps (within 0.01)
   handoff_sdc_check pass vbw_slice_shift_ff.sdc: 1540 port slacks compared, 0 differ, largest gap 0.0000 ps (within 0.01)

With ``scan_en`` held at 1, OpenSTA clocked 1,632 of the 10,493 flops,
since the others sit behind clock gates whose SE is held, and 721 of the
770 ports had no slack in ``shift`` at FF. The writer and the check
therefore move the case onto the inputs that ``scan_en`` reaches past
buffers and gates (``flow/scripts/shift_case.tcl``) before they take the
slacks, and every port then has one in both modes.

The copy with the longer budget failed the check:

.. code-block:: text

   port tile_valid                       setup sign-off    126.367  hand-off    125.367
   handoff_sdc_check FAIL vbw_slice_func_ss.sdc: 1540 port slacks compared, 1 differ, largest gap 1.0000 ps (within 0.01)

4 Not checked
=============

No routed or ECO database of either level was built, so ``make handoff``
has not run the writer and the check on the databases that they serve, and
the top (two clocks, the reset exceptions, the slices as timing views) has
not been written at all. In ``shift`` the reference register is chosen
among the 1,632 flops that OpenSTA clocks with the port's case. Their mean
clock arrival at SS was 202.4 ps, against 208.2 ps over all flops with the
case moved, so a sign-off that chose among all flops would count the
``shift`` budgets from an arrival about 6 ps later.
