..
   ---------------------------------------------------------------------------
   signoff_slice_02.rst : sign-off run of the repaired slice
   ---------------------------------------------------------------------------

==============================================
signoff_slice_02: Sign-off of the Repaired Slice
==============================================

1 Run
=====

``signoff run signoff/vbw_slice.toml -j 6 --record --out build/signoff/vbw_slice``
judged the slice of slice_repair_01 (``6_final.odb``, ``6_final.gds`` and the
synthesized netlist) in both modes at SS, TT and FF, at commit ``2b9930e``.
It took 67 minutes beside the top's detailed route and wrote 18 figures to
``runs/signoff.csv``. The verdict:

.. code-block:: text

   SIGNOFF FAIL vbw_slice (not signed off): 23 passed; failed: gatesim, slack,
   clocks, record; open: electrical; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults

Gate simulation, slack, clocks and record failed only on their rows in
``signoff/pending`` from signoff_slice_01, which no longer match a miss:

.. code-block:: text

   fail pending/*: nothing fails under the pending row vbw_slice:gatesim: remove the row
   fail pending/setup/func/SS: nothing fails under the pending row vbw_slice:slack:setup/func/SS: remove the row
   fail pending/slew/func/TT: nothing fails under the pending row vbw_slice:clocks:slew/func/TT: remove the row
   fail pending/*: nothing fails under the pending row vbw_slice:record: remove the row

Those rows are removed. The one real miss is electrical, which stays open
under its updated rows.

2 Figures
=========

The figures are sign-off's own, from ``report.json``.

================================== ======================== ========================= ========
Figure                             signoff_slice_01         signoff_slice_02          Limit
================================== ======================== ========================= ========
Setup slack, func SS / TT / FF     -13.9 / +105.7 / +147.3  +3.4 / +104.6 / +145.8 ps 0
Hold slack, func SS / TT / FF      +8.6 / +8.4 / +2.2       +10.6 / +9.9 / +1.6 ps    0
Clock latency (SS), skew           198.0, 49.7 ps           198.0, 50.3 ps
Clock pin slew (TT)                69.8 ps                  55.3 ps                   60 ps
Port skew                          18.7 ps                  19.8 ps
Pins over 320 ps slew (FF)         53                       27                        0
Power, workload at SS              54.3 mW                  54.3 mW
Static IR drop                     0.645%                   0.647% (4.07 mV)          1.0%
Router violations, DRC             0, 0                     0, 0
Gate simulation                    failed (assertion)       passed
Mutants caught, all / control      93.3%, 95.0%             93.3%, 95.0%
================================== ======================== ========================= ========

3 Misses
========

* ``electrical``: 16 to 27 pins over the 320 ps slew limit, depending on the
  corner (worst 349.5 ps at FF). All but one are ``SE`` pins of cloned clock
  gates in ``u_tile_in``, on scan-enable nets that the repair after routing
  buffered without parasitics (slice_repair_01). The other is the input of
  output buffer ``output16011`` (338.4 ps at SS).

Because of that miss the slice is not signed off, so the top's ``levels``
check cannot pass on this slice either.

4 Not Checked
=============

The fakeram macros have no layout and are black boxes in LVS and DRC. The
DRC deck ran on 76 of the die's 378 windows, as in signoff_slice_01.
