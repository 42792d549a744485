..
   ---------------------------------------------------------------------------
   top_route_10.rst : trial top of the mended RTL on the release slice views
   ---------------------------------------------------------------------------

=====================================================
top_route_10: Trial Top of the Mended RTL
=====================================================

1 Run
=====

The top was rebuilt from synthesis at commit ``a57a6bb``, which holds the
fabric reset mend and the L2_BASE mend of function_02 (the top's RTL of the
head), on the slice views committed with release 1.0. It is a trial of the
top's own logic, not the final top: the slice of the mended RTL
(slice_route_04) was not closed in time to give it views. It ran in a clean
clone, ``make build/vbw_top/5_1_grt.odb THREADS=8`` and then ``make top-layout
THREADS=7``, beside the slice's flow, where ``make signoff`` pins 14 threads.
The run was stopped for 10 minutes during the first repair round to let the
slice's router have the cores.

2 Stages
========

The figures are the stage reports, with placement estimates up to the tree,
global-route parasitics at global route and extracted wires after routing.

========================================= =====================
Figure                                    top_route_10
========================================= =====================
Top's own cells at synthesis              29,948
Placement: WNS ``clk_core`` / hold        +64.7 ps / +11.2 ps
Tree: setup at SS, hold at SS / FF        +3.6 ps, +14.8 / +4.2 ps
Tree: slice clock pins, late at SS        434.5 to 443.8 ps
Global route: setup at SS, hold SS / FF   +31.7 ps, +15.7 / +6.0 ps
Global route: overflow, hold cells        0, 548 (39.9 um2)
Detailed route: router violations         0 after 5 passes (59 min)
Routed, before repair: setup, hold SS/FF  +28.0 ps, -23.8 / -26.5 ps
After repair round 1: setup, hold SS/FF   +13.4 ps, -2.6 / -10.7 ps
========================================= =====================

The first repair round buffered 99 input ports and changed 4,262 nets, and
its route ended with no violations. The second round found no setup violation, inserted one hold buffer and
changed 238 nets, and was routing again when the record was written; the finish, the views and the sign-off of this trial
were not reached. The hold misses after routing are the ones that the two
repair rounds of the frozen flow take up (top_route_09), and setup keeps a
margin at every stage, so neither mend of the top's RTL shows a timing
problem at this stage.
