..
   ---------------------------------------------------------------------------
   signoff_top_04.rst : first full sign-off run of the top
   ---------------------------------------------------------------------------

==============================================
signoff_top_04: First Full Sign-off of the Top
==============================================

1 Run
=====

``make signoff-top SIGNOFF_JOBS=8`` (``signoff run signoff/vbw_top.toml
-j 8 --out build/signoff/vbw_top``) judged the top of top_route_07 (the
finish from the first repair round, ``5_3_repair``) with the slice of
slice_route_03 inside it, in both modes at SS, TT and FF, from commit
``997c9b0`` and the working files of the repair stage. The slice's own run
(signoff_slice_05) had passed on the same slice GDS. The run took 2 h 26
min (8,767 s); its DRC check ran on 775 sampled windows of the die's 3,872.
It is the top's first run that reached a verdict:

.. code-block:: text

   SIGNOFF FAIL vbw_top (not signed off): 23 passed; failed: macros, ir,
   drc, slack, clocks, record; open: electrical; not applicable: frozen,
   antenna, rebuilt, faults

2 Checks
========

.. code-block:: text

   PASS  lock, size, structure, design, bench, coverage, equiv, rtl,
         placement, gatesim (24 of 24), crossings (6 of 6), mutants,
         lvs (7 of 7), grid, power, parasitics, corners, routing,
         exceptions, constrained, sdc, levels, goals
   FAIL  macros       6 of 7 items passed, 3824 s
     fail lef/vbw_slice: 6 differences from the LEF that the layout was made
       with: the obstructions on LVTN, the obstructions on LVTP, ...
   OPEN  electrical   7 of 13 items passed, 5799 s
     fail slew/func/SS: 5 pins over; worst output23291/A 0.3526 ns (at most 0.32)
   FAIL  slack        28 of 32 items passed, 5804 s
     fail output_setup/func/SS: -0.043678 ns (at least 0), rast_ready_reg$_SDFF_PN0_/QN to rast_ready
     fail setup/func/SS: -0.041748 ns (at least 0), rast_data[198] to u_rast_in.input_tile[198]$_DFF_P_/D
     fail pending/hold/func/FF: nothing fails under the pending row vbw_top:slack:hold/func/FF: remove the row
   FAIL  clocks       16 of 18 items passed, 8179 s
     fail pending/slew/func/TT: nothing fails under the pending row vbw_top:clocks:slew/func/TT: remove the row
   FAIL  ir           0 of 2 items passed, 8681 s
     fail drop/VSS: 2.9586 % (at most 2), 18.6 mV at g_slice[3].u_slice (758.16, 334.503)
     fail drop/VDD: 3.9038 % (at most 2), 24.6 mV at g_slice[7].u_slice (758.16, 100.623)
   FAIL  drc          3 of 4 items passed, 8767 s
     fail rule/M6.W.3: 8 of 'M6 vertical width may not be an even integer multiple
       of its minimum width' at (789.39, 218.38) in vbw_top, ...; stock blocks have none
     note: 386452 markers lie in 18 rules that stock blocks break too, and are not judged
   ERROR record       0 of 1 items passed, 0 s
     error run: runs/signoff.csv has no row for vbw_top: run once with --record, and commit it

3 Diagnosis
===========

- Hold at FF and the lockup latch's clock slew at TT, the misses of
  signoff_top_03, pass: the repair stage's hold margin and the clock pin
  moved to a leaf net closed them, so their pending rows were stale.
- ``slack``: two endpoints miss setup by 42 to 44 ps, both made by the
  repair itself (top_route_07, section 2). The second repair round reads
  -12.8 ps on one of them.
- ``electrical``: 5 pins over the slew limit (was 48), the ``ahb_hrdata``
  output buffers at the south edge, fed through 190 um of M5 in the
  channel.
- ``macros``: the top was built on the globally routed slice's LEF, whose
  threshold-voltage obstructions differ from the routed slice's LEF that
  sign-off reads. The flow's default is the routed view.
- ``ir``: the drop sits at the slices' pins. The largest resistor currents
  (``ir/VDD.current.csv``) are 5 mA along 7 um of the 1.6 um M8 straps from
  a bump's M9 strap towards each slice's centre, and 5.8 mA from a slice's
  M6 pin into M7 at the slice's centre. Sign-off reads M7 to M9 at 0.401 ohm
  a square. The top's grid now has 2 um M8 and M9 straps (the technology's
  maximum width) at 10.8 um and M7 at 5.4 um.
- ``drc``: the trunk rule's four-times width is an even multiple of the
  minimum width on M6, which the deck forbids on M4 to M7 (so would double
  width be). The rule is now three times the width. The samples also show
  M8.S.8 and M9.S.8 markers (VDD and VSS straps 0.4 um apart, the deck
  wants 1 um beside edges of 1 um or more); sign-off counts those rules
  among the ones stock blocks break and does not judge them, and the grid
  now keeps 1 um.
- ``record``: the file held no top figures; this run's figures are now in
  ``runs/signoff.csv``.

The figures of the run: setup -43.7 ps at SS, hold +3.2 ps at FF, 54,254
timed endpoints, 29,596 cells at synthesis, 7,594 um2 of the top's own
cells, 447.5 mW (the eight slices' runs included), die 379,240 um2.

4 Own Checks on the Same Database
=================================

.. code-block:: text

   flat_timing      func   SS  setup WNS ps     -53.5   limit >= 0   FAIL
   flat_timing      func   SS  hold WNS ps       12.8   limit >= 0   pass
   clock_insertion  func   SS  latest arrival ps 613.4  limit 595    FAIL
   clock_skew       func   SS  spread of late arrivals ps 76.6 limit 100 pass
   flat_timing      shift  SS  setup WNS ps    1248.2   pass, hold 11.9 pass
   flat_timing      func   FF  hold WNS ps        3.2   pass
   flat_timing      shift  FF  hold WNS ps        3.2   pass
   slvt_share  vbw_top    3571 of 46503 standard cells SLVT, 7.68%   limit 32%   pass
   hold_buffers  vbw_top  8121 cells, 592.0 of 7594.2 um2, 7.80%   limit under 10%   pass
   scan-sim: PASS, 36 chains, 95383 flops, every flop on one chain

5 Next
======

The top is being rebuilt from its floorplan with the new grid, the
three-width trunk rule and the routed slice's views, through both repair
rounds; it has no sign-off run yet.
