..
   ---------------------------------------------------------------------------
   trunk_probe_01.rst : how the router sees the clock trunk's wires
   ---------------------------------------------------------------------------

======================================================
trunk_probe_01: How the Router Sees the Trunk's Wires
======================================================

1 Question
==========

make_signoff_03's ECO top failed sign-off's ``routing`` check on 4 M6
spacing markers between the clock trunk ``clk_core_centre`` and
``net17895``, centred at y = 217.344 um, while the ECO's own detailed route
had reported 0 violations. The trunk runs under the non-default rule
``clock_trunk`` (three times the width, twice the spacing on M6 and M7,
``flow/vbw_top/cts.tcl``). The question was which width the router gives
the trunk's wires when it finds them already in the database, as the ECO's
incremental route does.

2 Run
=====

On 2026-12-23, on the frozen top's routed database of make_signoff_04
(``build/vbw_top/5_2_route.odb``, the top's first detailed route), in one
OpenROAD session per probe: a new signal net driven by a new buffer, with
one ROUTED M6 wire of the default width (0.032 um) from x = 380.0 to 381.0
um, then the router's checker ``drt::check_drc`` on the box (379, 216) to
(382, 218.3) um. The scratch databases were not saved.

The trunk's wire there, read from the database: an M6 path at y = 217.424
um from x = 327.852 to 435.728 um under the rule's width of 0.096 um, so
its edges lie at 217.376 and 217.472 um.

3 Result
========

====================== ==================== ===================================================
Probe centre (um)      Probe to trunk edge  Router's checker
====================== ==================== ===================================================
217.296                0.064 um below       no marker
217.344                0.016 um below       no marker
217.376                overlaps by 0.016 um Metal Spacing, bbox y 217.3920 to 217.4080 on M6
217.424                on the centre line   Short, bbox y 217.4080 to 217.4400 on M6
====================== ==================== ===================================================

The checker's own lines for the last two:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:clk_core_centre net:t_probe
           bbox = (379.9840, 217.3920) - (381.0160, 217.4080) on Layer M6
   violation type: Short
           srcs: net:clk_core_centre net:t_probe
           bbox = (379.9840, 217.4080) - (381.0160, 217.4400) on Layer M6

The checker sees the trunk from 217.408 to 217.440 um: a wire of the
layer's default width, 0.032 um, on the trunk's centre line. A wire that
overlaps the real trunk is taken for one at 0.016 um spacing, and one at
0.016 um from its real edge passes. A third session, with the rule's M6
spacing raised to 0.072 um before the check, gave no marker for the probe
at 0.064 um either, since the checker does not take the trunk's width from
the rule.

The ECO's route laid ``net17895`` on the track at 217.296 um, 0.064 um
from the trunk's real edge, where the technology LEF's spacing table asks
0.072 um beside a wire wider than 0.033 um; sign-off's markers are centred
on the gap between the two (y = 217.344 um). The same router could as well
have laid a wire on the track at 217.360 um, across the real trunk.

4 Fix
=====

``eco/eco_route.tcl`` (commits ``867f834`` and ``b6f2251``): before the
detailed route, every net under a non-default rule that is wider than the
layer's default loses its wires, and the router lays it again on its kept
global-route guides, so that the router knows its real width. At the top
these are the 13 trunk nets; the slice's rules (``CTS_NDR_*``) have the
default width, so the slice's ECO route is unchanged. The rule's spacing on
a layer is also raised to the LEF's spacing for the rule's width where it
is lower (the trunk rule's 0.064 um to 0.072 um on M6 and M7).

A trial of the relaid trunk on this database (4 threads, nice 19) was
stopped after 42 minutes in its first pass, with 62 violations at 30%,
to free memory for make_signoff_04's slice ECO; it gave no result. In
make_signoff_04 the top's ECO route laid the 13 trunk nets again; its first
pass left 3,420 violations and the fourth 0 (17:33), with 0 antenna nets.
Sign-off's ``routing`` check has not yet run on an ECO top built this way.
