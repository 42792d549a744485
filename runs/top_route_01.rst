..
   ---------------------------------------------------------------------------
   top_route_01.rst : top global routing and the first detailed route
   ---------------------------------------------------------------------------

==============================================
top_route_01: Top Routing
==============================================

1 Run
=====

``make top-route THREADS=8`` ran the shared ``global_route.tcl`` and
``detail_route.tcl`` on the clock-tree database of top_cts_01, with
``flow/vbw_top/route/settings.tcl`` as the level's settings. That file adds
the slice views to the kit's Liberty of each corner, so the shared scripts
run unchanged. The slice views were those of the slice's clock-tree database,
as in top_cts_01.

Global routing on M2 to M7 ended with no overflow, 1,098,916 um of wire and
at most 25.2% use of any layer (M4). M7, the only layer over the slices, took
0.09%.

.. code-block:: text

   SS  wns_ps      -0.3
   SS  hold_ps      3.5
   FF  hold_ps     -7.8
   overflow                          0
   cells added from hold           852

The FF hold miss is an input-port path (``l2r_rsp_data[125]`` to
``fill_data[125]``). Hold repair had brought it to +6.0 ps, and the final
legalization with its incremental route took it to -7.8 ps. The second hold
repair on global-route parasitics found 762 endpoints and took about half an
hour on one thread, because each buffer reran the router.

2 Detailed Route
================

The detailed route ended its first pass (51 minutes) with 15,027 violations, on a machine
shared with the slice's sign-off run, and was stopped 20% into its second
pass (12,171 violations, 68 minutes in, 11.7 GB at most) to leave the machine
to the landing checks. The top therefore has no routed database, GDS or
sign-off run yet.

3 Not Checked
=============

The router found no clock nets (``GRT-0019 Found 0 clock nets``), because
``global_route.tcl`` reads the constraints after routing, so the clock layer
range M4 to M7 was not applied at either level. The trunk's double-width
rule is held on the nets themselves.
