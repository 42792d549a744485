..
   ---------------------------------------------------------------------------
   eco_top_01.rst : trial of the top's kit-update repair stage
   ---------------------------------------------------------------------------

=========================================
eco_top_01: Top Kit-Update Repair, Trial
=========================================

1 Run
=====

The top's kit-update ECO (``make eco-top``, ``flow/eco.mk``) ran its repair
stage ``7_1_eco_repair`` once, on a copy of the finished top of top_route_08,
at 3 threads in a scratch build folder. The ECO slice's views do not exist
yet, so the top was timed on the frozen slice views. Routing, finish, GDS
and the ECO sign-off were not run, so this is a trial of the stage, not the
ECO of record.

``make eco-kit`` derived 162 banned masters from the installed platform
(120 xp33 drives, 42 SLVT flops, latches and clock gates) and the scaled
layer RC and extraction rules.

2 Results
=========

The top's own logic holds no banned master, so nothing was replaced. The
repair under the updated capacitance resized and inserted only:

============================= ========
Change                        Count
============================= ========
Replaced                      0
Resized (slew)                143
Resized (threshold voltage)   5
Inserted (slew buffers)       114
Inserted (setup buffers)      3
Inserted (hold buffers)       63
Moved or removed              0
============================= ========

Sign-off's ``frozen`` check on the 7_1 database passed (6 of 6 items:
180 cells added, 148 resized, none moved or removed).

Timing on the updated RC, with estimates on the new nets:

=========================================== ================ ================
Figure                                      Frozen           After 7_1
=========================================== ================ ================
Setup WNS / TNS at SS                       -16.3 / -24.3 ps +5.2 / 0 ps
Hold at SS / FF                             +19.0 / +6.9 ps  +19.0 / +8.0 ps
Slew misses (worst)                         18 (-52.3 ps)    11 (-52.3 ps)
Latest clk_core arrival, top registers      629.2 ps         629.2 ps
Latest arrival at a slice clock pin         420.4 ps         420.4 ps
=========================================== ================ ================

The frozen top reads +6.1 ps setup and +6.7 ps hold at FF on the kit's own
RC (top_route_08), so the capacitance update costs it 22.4 ps of setup. The
slew misses left are the ``ahb_hrdata`` output buffers' inputs of
top_route_08, ``wire17548/A`` and the root of the ``clk_fabric`` tree, which
repair_design does not touch.

3 Banned-Cell Count
===================

``eco/check_banned_levels.tcl`` counts banned instances in the top's
database and in the slice netlist times its eight placements. On the frozen
slice netlist it reports 746 banned cells a slice (733 ICGx5 and 13 SDFH
flops in SLVT), 5,968 in all, which the slice's ECO must replace.
``make eco-top-banned-fault`` saw the count fail on a damaged top database
and on a damaged slice netlist, one banned cell each.
