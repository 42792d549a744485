..
   ---------------------------------------------------------------------------
   eco_slice_01.rst : kit-update ECO of the slice, routed and signed off
   ---------------------------------------------------------------------------

============================================
eco_slice_01: Kit-Update ECO of the Slice
============================================

1 Run
=====

``make eco-slice eco-slice-views THREADS=8`` ran on the frozen slice of
make_signoff_02 (``build/vbw_slice/6_final.odb``, commit ``367d049``) with the
ECO scripts of commit ``9682002``: the frozen wires are extracted with the
kit update's rules in a session of their own, and only the nets of new,
resized and replaced cells lose their wires before the route stage. It took
31 min 53 s (repair 6 min, route 19 min 35 s, finish, GDS and views 6 min) and
peaked at 28.7 GB in the router, which loads the whole slice as for a full
route. Then ``make signoff-slice-eco``, ``make eco-slice-banned`` and
``make eco-banned-fault`` ran.

2 Figures
=========

The repair stage's report (``7_1_eco.txt``) and its timing before and after,
SS with the scaled extraction, ps:

============================= =========== ===========
Figure                        Frozen      ECO
============================= =========== ===========
Banned instances              746         0
Swapped to LVT twin           0           742 flops and clock gates
Replaced by another cell      0           4 (3 clock gates, 1 flop)
Resized by repair             0           27
Inserted by repair            0           33
Moved                         0           the 4 replaced, in frozen.except
Nets whose wires were removed 0           146
Setup WNS, SS, before routing -18.9       +5.1
Setup WNS, SS, routed         -18.9       -37.9 (TNS -69.0)
Hold WNS, FF, routed          +4.4        +3.9
Slew pins over 320 ps, SS     15          16
Router violations             0           0
============================= =========== ===========

The frozen column is the frozen slice timed with the scaled extraction. The
banned-cell count (``make eco-slice-banned``) reads 0 of 162 banned masters in
511,433 instances, and the same count on the frozen slice fails as it must
(``make eco-banned-fault``).

3 Sign-off
==========

.. code-block:: text

   SIGNOFF FAIL vbw_slice_eco (not signed off): 27 passed; failed: slack,
   electrical, record; not applicable: antenna, rebuilt, levels, faults
   fail setup/func/SS: -0.037886 ns (at least 0), fill_rsp_beat_q[1]$_SDFF_PN0_/QN to
        u_raw_store.g_macro[6].u_row_sram.u_macro/wd_in[21]; 6 of 22604 endpoints miss
   fail slew/func/SS: 16 pins over; worst u_encoder.u_base_gate.u_icg_28/SE 0.3686 ns
   error record: runs/signoff.csv has no row for vbw_slice_eco

``frozen`` passed all 7 items (placement, logic, ports, pins, pin order and
outline unchanged outside the listed cells), and ``lvs``, ``drc``,
``routing``, ``ir`` (0.656%), ``clocks`` (latest arrival 207.5 ps, skew 68.2
ps) and ``gatesim`` passed. Sign-off counts 1,180 nets whose wires differ from
the frozen slice's, against the 146 whose wires the repair removed: the
router also moved neighbouring wires where it placed the new ones.

4 Diagnosis
===========

The repair judged the nets that it made on placement estimates. Once routed,
the path into the raw row SRAM's write data lost 43 ps and the scan-enable
nets to the encoder's clock gates went over the slew limit again, as in the
frozen flow's first repair round (runs/top_route_07.rst). The frozen flow
answers this with a second round on the routed wires; the ECO has no such
round yet. The next step is a second ECO round on the extracted ECO wires:
threshold-voltage swaps of combinational cells on the failing paths, which
keep footprint and wires (``flow/scripts/route_eco.tcl``), and repeaters on
the slow scan-enable wires routed incrementally
(``flow/scripts/route_slew.tcl``), both with the scaled rules. The misses
stand in ``signoff/pending`` under ``vbw_slice_eco``. The run was made
without ``--record``, so ``record`` fails until a run writes the row.
