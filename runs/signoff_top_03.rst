..
   ---------------------------------------------------------------------------
   signoff_top_03.rst : sign-off run of the top on the frozen outline
   ---------------------------------------------------------------------------

================================================
signoff_top_03: Sign-off of the Top, Cut Off at DRC
================================================

1 Run
=====

``make signoff-top SIGNOFF_JOBS=6`` (``signoff run signoff/vbw_top.toml
-j 6 --out build/signoff/vbw_top``) judged the top of top_route_06 with the
slice of slice_route_03 inside it, in both modes at SS, TT and FF, from
commit ``b3a67d1``.

A first start, 25 minutes earlier, was stopped when the machine ran out of
memory beside the project's flat timing and a repair trial
(``Out of memory: Killed process 26738 (python3) ... anon-rss:10530016kB``).
Before that it had printed the top's first ``crossings`` result, which led
to the entries now in ``signoff/vbw_top.toml``:

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 1110 s
     fail unlisted/func: 107 crossings with no [[crossing]] entry: clear_busy
     (clk_core) to u_cdc_status.u_clear_busy_sync.stage1 (clk_fabric), ...

The run was then started again. The DRC check cuts the top's layout into
775 windows, of which the run had finished 344 when the session ended,
so the run has no verdict.

2 Results
=========

The checks that finished, in the tool's own lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 129 s
   PASS  structure    7 of 7 items passed, 158 s
   PASS  design       14 of 14 items passed, 176 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 288 s
   PASS  equiv        6 of 6 items passed, 310 s
   PASS  coverage     7 of 7 items passed, 312 s
   PASS  crossings    6 of 6 items passed, 476 s
   PASS  rtl          6 of 6 items passed, 520 s
   PASS  placement    4 of 4 items passed, 748 s
   PASS  gatesim      24 of 24 items passed, 1070 s
   PASS  mutants      2 of 2 items passed, 2120 s
   PASS  lvs          7 of 7 items passed, 2733 s
   FAIL  electrical   7 of 13 items passed, 4549 s
   PASS  parasitics   3 of 3 items passed, 4552 s
   OPEN  slack        28 of 30 items passed, 4554 s
   PASS  corners      11 of 11 items passed, 4554 s
   PASS  constrained  19 of 19 items passed, 6314 s
   FAIL  clocks       14 of 16 items passed, 6315 s
   PASS  exceptions   3 of 3 items passed, 6315 s
   PASS  sdc          21 of 21 items passed, 6316 s
   PASS  power        4 of 4 items passed, 6826 s
   PASS  grid         7 of 7 items passed, 7179 s

``electrical`` failed on slew at every corner, led by the AHB port nets:

.. code-block:: text

   fail slew/func/SS: 48 pins over; worst wire17670/A 0.5523 ns (at most 0.32),
     place22977/A 0.4884 ns (at most 0.32)
   fail slew/func/FF: 27 pins over; worst wire17670/A 0.481 ns (at most 0.32)

``slack`` stayed open on its two rows (hold at FF, both modes):

.. code-block:: text

   fail hold/func/FF: -0.010083 ns (at least 0), rast_data[108] to
     u_rast_in.input_tile[108]$_DFF_P_/D; 20 of 26724 endpoints miss

``clocks`` failed on one clock pin's slew at TT, the only corner where
the 60 ps limit applies and one that the flow does not load:

.. code-block:: text

   fail slew/func/TT: 79.138 ps (at most 60), lockup_34_0/CLK; 1 of 11499 pins over

The LVS short into slice 3 of signoff_top_02 is gone (``lvs`` 7 of 7), and
the top's crossings, gate simulation and mutants pass. The slew and clock-slew rows
are now in ``signoff/pending`` with the run's figures. The run counted each
slice with the 54.71 mW of its own run in ``power``.

3 Not Finished
==============

These checks had not been judged when the session ended: ``macros``, ``routing``, ``ir``, ``drc``, ``levels``, ``record``, ``goals``, ``faults``. ``levels`` also needs a slice run that says PASS on the same GDS, and signoff_slice_04 failed its figure record, which has since been updated.

The top's DRC alone needs several hours at six jobs, so a full top run does
not fit a session that also rebuilds both levels. It is left to
``make signoff`` outside the session.
