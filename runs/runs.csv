run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
slice_place_01,vbw_slice,place,-8.3,-23.2,12.3,,,17620,ideal clocks at SS; area is cells and macros; misses all start at rst_n
slice_place_02,vbw_slice,place,1.2,0.0,12.7,,,18353,ideal clocks at SS; scan enable buffered; area is cells and macros
top_place_01,vbw_top,place,-169.6,-1243.0,15.1,,,6295.2,ideal clocks at SS; first slice views; area is the top's cells; misses are slice scan inputs in func mode; spine 27 um
slice_place_03,vbw_slice,place,3.2,0.0,12.6,,,17981,ideal clocks at SS; reset registered at the edge; outline widened for a 60 um top spine; area is cells and macros
top_place_02,vbw_top,place,-18.7,-138.7,18.2,,,6521.2,ideal clocks at SS; slice 204.768 x 177.120 um gives a 60.75 um spine; slice scan ports gated in RTL; area is the top's cells
slice_cts_01,vbw_slice,cts,0.8,0.0,1.1,,,18915,propagated clocks at SS; insertion 370.8 ps to flops and 440.1 ps to SRAMs against 230; hold repaired with scan_en free; 2392 hold buffers are 1.72% of cell area; area is cells and macros
top_place_03,vbw_top,place,-35.0,-210.1,10.8,,,6506.8,ideal clocks at SS; rows kept in margins and channels; 2 slew faults (98 before); reset bound met; misses are two RTL paths
slice_cts_02,vbw_slice,cts,7.3,0.0,3.4,,,18773,propagated clocks SS and FF; gates cloned by location (741); flops 160.9 to 210.4 ps and SRAMs 170.2 to 201.5 ps from the pin against 230; hold buffers 1.89%; hold is the FF figure; area is cells and macros
top_cts_01,vbw_top,cts,-6.2,-11.9,5.2,,,7960.6,propagated clocks SS and FF; trunk from the pin and H-tree; slice pins 363.9 ps; root to register 577.5 ps against 595; hold is the FF figure; area is the top's cells
slice_route_01,vbw_slice,final,-13.9,-57.9,1.4,0,0,18807,extracted SPEF at SS and FF; 0 router violations in 6 passes (1 h 26 min, 26.2 GB); 68 slew faults on cloned gates' SE pins; hold is the FF figure; area is cells and macros
top_route_01,vbw_top,global route,-0.3,-0.3,-7.8,0,,8028.7,global route with SS and FF repair; detailed route stopped in its first pass at session end; hold is the FF figure; area is the top's cells
signoff_slice_01,vbw_slice,signoff,-13.9,-57.9,2.2,0,0,18807,SIGNOFF FAIL: 23 passed; gatesim slack clocks electrical record failed; IR 0.645%; power 54.3 mW; hold is the FF figure
slice_repair_01,vbw_slice,final,3.4,0.0,1.6,0,0,18812,repair after routing on extracted SPEF; 2 gates upsized; 11 slew and 26 hold buffers; every net routed again (0 violations in 8 passes); 28 slew faults left; hold is the FF figure
signoff_slice_02,vbw_slice,signoff,3.4,0.0,1.6,0,0,18812,SIGNOFF FAIL: only electrical is a real miss (16 to 27 SE-pin slews over 320 ps); gatesim slack clocks record failed on stale pending rows; IR 0.647%; power 54.3 mW; hold is the FF figure
top_route_02,vbw_top,detailed route,-16.5,-38.3,-22.8,0,68,8052.3,rebuilt from synthesis on the routed slice views; global route figures; clock at registers 696.2 ps on global-route parasitics; router stalled at 68 violations (60 rect-only on double-width trunk) and was stopped; hold is the FF figure; area is the top cells
top_route_03,vbw_top,global route,-36.2,-88.1,6.0,0,,8022.3,rerun from the tree with the trunk rule on M6 and M7 and constraints before global route; first router pass 13352 with no rect-only faults; clock at registers 841.5 ps on global-route parasitics; stopped in the second pass; hold is the FF figure; area is the top cells
top_route_04,vbw_top,final,-8.3,,-17.3,0,2,7928.7,extracted SPEF at SS and FF; trunk on M6 and M7 from global route; 2 router faults at the clock port stub kept; latest top register 637.6 ps against 595; sign-off run cut off with the machine; hold is the FF figure; area is the top cells at global route
slice_route_02,vbw_slice,final,-8.0,-90.5,2.2,0,0,18858,rebuilt on the raw park RTL; routed in 8 passes and repaired after routing (213 nets; every net routed again in 1 h 48 min); -56.3 ps before the repair; 78 slew or cap faults; hold is the FF figure; area is cells and macros
top_route_05,vbw_top,final,-15.5,-30.3,3.5,0,3,7396.5,rebuilt on the globally routed slice views beside the slice; tree balanced on a global route; repaired after routing; 3 rect-only router faults kept on one M6 H-tree segment; latest top register 604.8 ps against 595; hold is the FF figure; area is the top cells
signoff_slice_03,vbw_slice,signoff,-8.0,,-7.1,0,0,18858,SIGNOFF FAIL: 25 passed; failed slack (setup -8.0 ps at SS on 28 endpoints, hold -3.7 to -7.1 ps at fill_rsp_data inputs); open electrical (43 to 78 pins over 320 ps); power 54.5 mW; die 205.2 x 177.12 um; hold is the FF figure
signoff_top_02,vbw_top,signoff,,,,0,3,7396.5,cut off at the session's end without a verdict; structure and gatesim failed and were fixed after; lvs found 1 VDD short into slice 3; area is the top cells
slice_route_03,vbw_slice,final,2.5,0.0,3.3,0,0,19235,frozen outline held; global route repaired with 30 ps setup and 12 ps hold margins; routed in 8 passes without the repair stage; no slew or cap fault; hold is the FF figure; area is cells and macros
top_route_06,vbw_top,final,23.1,0.0,-9.4,0,0,7439.7,slice views block the whole outline; four-width trunk rule; routed in 7 passes without the repair stage; 48 slew faults (AHB port nets); slice pins 384.9 to 400.8 ps and top registers to 611.4 ps late at SS; hold is the FF figure; area is the top cells
signoff_slice_04,vbw_slice,signoff,2.5,0.0,1.7,0,0,19161,SIGNOFF FAIL on record only (runs/signoff.csv held the figures of signoff_slice_03); every design check passed; IR 0.647%; power 54.7 mW; die 204.768 x 177.12 um; hold is the FF figure; area is cells and macros
signoff_top_03,vbw_top,signoff,165.3,,-10.1,0,,7439.7,cut off in DRC at 344 of 775 windows without a verdict; 20 checks passed incl. lvs, crossings, gatesim, mutants, power, grid; failed electrical (48 slew pins) and clocks (one TT clock-pin slew); slack open on FF hold; hold is the FF figure; area is the top cells
signoff_slice_05,vbw_slice,signoff,2.5,0.0,1.7,0,0,19161,SIGNOFF PASS (28 checks) on the slice of slice_route_03; same figures as signoff_slice_04; hold is the FF figure; area is cells and macros
top_route_07,vbw_top,final,-43.3,-85.4,3.2,0,0,8135,top_route_06 repaired after routing (5_3_repair): 90 input ports buffered at the port; lockup latch clock moved to a leaf net; 1283 hold buffers at 8 ps margin; 5 slew pins (352.6 ps); a second round (5_4_repair) read -12.8 ps setup and +6.9 ps FF hold; hold is the FF figure; area is the top cells
signoff_top_04,vbw_top,signoff,-43.7,,3.2,0,,7594.2,first full top run: SIGNOFF FAIL; 23 passed; failed macros (grt slice LEF), ir (3.90% VDD), drc (M6.W.3 on the 4x trunk), slack (2 setup endpoints), clocks and record (stale pending rows; no csv rows); electrical open (5 slew pins); hold is the FF figure; area is the top cells
top_route_08,vbw_top,final,6.1,0.0,6.7,0,0,,10.8 um mesh; three-width trunk rule; routed slice views; two repair rounds and the 5_5_eco SLVT swap (7 drivers); 5 slew pins (339.0 ps); flat latest clock arrival 626.6 ps against 595; hold is the FF figure
clock_insertion_01,vbw_top,flat timing,2.0,0.0,15.7,,,,insertion by stage on top_route_08: 390.7 ps to the slice pin and 235.9 ps inside the slice; a 5x trunk with 320 um segments read 417.6 to 434.0 ps at the slice pins (worse); with the ECO's scaled extraction the latest arrival is 645.8 ps and setup -17.8 ps; hold is the SS figure
eco_top_01,vbw_top,eco repair,5.2,0.0,,,,,7_1 repair of the frozen top_route_08 on the kit update's scaled RC: -16.3 to +5.2 ps; 148 resized; 180 inserted; none moved; frozen check passed; not routed
signoff_top_05,vbw_top,signoff,,,,,,,cut off by a machine shutdown without a verdict; 12 checks passed; lvs failed (9 M2 shapes of the database missing from the GDS; cause not found); reports lost
make_signoff_01,both,signoff,2.3,0.0,6.7,0,,,whole make signoff from a clean clone of 05efd28: 2 h 37 min; vbw_slice SIGNOFF PASS (29; rebuilt views equal); vbw_top SIGNOFF FAIL (21 passed): routing and drc faults from the 5_5_eco stage saving an extracted database; lvs 9 M2 wire ends; ir VDD 2.121%; 5 slew pins; figures are the top's
slice_cts_03,vbw_slice,cts,,,,,,,four builder settings against the committed tree (t0 209.2 ps latest from the slice pin): larger buffers and clusters or smaller ones all read 230.2 to 238.4 ps; no change committed
slice_cts_04,vbw_slice,cts,,,,,,,third insertion attempt: planned tree above the 733 gate clones (13 trials); best p7 reads 234.4 ps from the pin driver against 245.8 for the builder (port 6.7 against 43.5) but is estimated no earlier in the flat design; no change committed
make_signoff_02,both,signoff,2.0,0.0,3.3,0,,,whole make signoff from a clean clone of 367d049: 2 h 27 min; vbw_slice SIGNOFF PASS (29; rebuilt views equal); the top sign-off stopped on purpose for the run on the updated flow (top_route_09); every own check repeats make_signoff_01; figures are the flat SS setup and FF hold
eco_slice_01,vbw_slice_eco,signoff,-37.9,-69.0,3.9,0,0,10390,kit ECO of the make_signoff_02 slice: 746 banned to 0; 742 twins; 4 replaced; 27 resized; 33 inserted; 146 nets rerouted incrementally in 19.6 min (28.7 GB); SIGNOFF FAIL 27 passed: setup -37.9 ps and 16 SE slew pins after routing; record has no row; frozen passed
top_route_09,vbw_top,signoff,2.2,0.0,6.7,0,0,7654,make_signoff_02 top from 5_5_eco with the 5_6_slew stage (5 repeaters; 10 nets rerouted; 0 faults) and the bump array aligned to the slice centre lines (VDD 2.121% to 1.626%); SIGNOFF PASS vbw_top 29 passed; hold is the FF figure
eco_top_02,vbw_top_eco,signoff,-8.4,-13.3,7.8,0,,,kit ECO of the top_route_09 top on the eco_slice_01 slice: 0 banned at any level; 165 resized; 174 inserted; 635 nets rerouted incrementally in 9.7 min; sign-off not finished: slack (-8.4 ps) and electrical (5 slew pins) failed, frozen and 18 others passed; first run killed for memory
eco_slice_02,vbw_slice_eco,signoff,6.5,0.0,1.8,0,0,10392,kit ECO in two rounds and a final threshold-voltage stage: round 1 routed -37.9 ps; round 2 (156 Vt swaps that keep wires; 20 nets rerouted) +6.5 ps; final stage swapped the buffer of 4 scan-enable pins at 325 ps; SIGNOFF PASS vbw_slice_eco 29 passed; a repair_timing round 2 trial read +5.9 repaired and -29.7 routed
eco_top_03,vbw_top_eco,signoff,4.6,0.0,7.8,0,,,kit ECO of the top_route_09 top in two rounds on eco_slice_02's round-2 slice: 4 channel repeaters; 27 Vt swaps; routed setup +4.6 ps; sign-off killed for memory after 18 passed checks: electrical fails on clkbuf_0_clk_fabric/A 331.8 ps (port-driven wire); flat SS insertion 657.7 ps FAIL; other own checks pass
eco_top_04,vbw_top_eco,trial,5.4,0.0,5.4,0,0,,trial of round 2 and the final stage (scripts 058c7e4) on eco_top_03 round-1 databases: eco2_repeater_1 splits the clk_fabric port wire (199 um); 0 slew pins after routing; 28 Vt swaps; 185 inserted; 271 nets rerouted; final stage 4 swaps; not signed off (trial)
make_signoff_03,vbw_slice,signoff,2.5,0.0,1.7,0,0,10383,third whole make signoff (clean clone 8730873/0c99c2b): SIGNOFF PASS in a release run (29 passed; record 20 of 20; rebuilt 4 of 4); stage started by hand after SIGNOFF ERROR on --release with --record; first start killed for memory
make_signoff_03,vbw_top,signoff,2.2,0.0,6.7,0,0,7654,SIGNOFF PASS in a release run (29 passed; record 21 of 21); 1 h 16 min; same figures as top_route_09
make_signoff_03,vbw_slice_eco,signoff,6.5,0.0,1.8,0,0,10392,SIGNOFF PASS in a release run (29 passed); ECO rebuilt by make repeats eco_slice_02 (741 twins; 5 replaced; 178 Vt swaps; 41 inserted; 0 slew pins)
make_signoff_03,vbw_top_eco,signoff,4.6,0.0,7.8,0,,,ECO top by make (clk_fabric port wire split in round 1; 393 inserted; 159 resized; 26 Vt swaps; 0 moved; 0 banned); sign-off with --record: SIGNOFF FAIL, 28 passed incl. drc; routing FAIL 4 M6 spacing markers clk_core_centre/net17895; setup and hold are the ECO stage's own readings (sign-off: +10.8 and +7.6)
trunk_probe_01,vbw_top,detailed route,,,,,,,probe wires beside the trunk clk_core_centre on the routed frozen top: the router's checker sees the 0.096-um trunk as 0.032 um wide (a wire across its real edge reads as spacing; one 0.016 um from it passes); the ECO route lays wide-rule nets again (eco/eco_route.tcl)
make_signoff_04,both,signoff,10.2,0.0,7.0,0,0,,whole make signoff from a clean clone on a replacement machine led by hand after a sum-file race and resumed once after a stop; all four configurations SIGNOFF PASS in release runs (ECO top 30 passed with the 13 trunk nets relaid; frozen top 29; slices 29); figures are the ECO top's sign-off setup and hold; ECO top 378 inserted 159 resized 25 Vt swaps 0 moved 0 banned; clock insertion 626.6 / 657.3 ps open
make_signoff_05,both,signoff,10.2,0.0,7.0,0,0,,whole make signoff from a clean clone of 95f984b on the next replacement machine (slice flow 58 min; top layout 1 h 43 min); ECO top router killed for memory and the frozen top first signed off before the slice report existed; ECO top stages and the frozen top sign-off run again by hand; all four SIGNOFF PASS in release runs with the same figures as make_signoff_04 (figures are the ECO top sign-off setup and hold); stage order corrected in flow/signoff.mk
function_02,vbw_top,function,,,,,,,bench 16 of 16 coverage and mutants pass on the three RTL mends (fabric reset window; one L2_BASE per job; forwarding from the youngest same-address tile: A B A B 6.00 to 4.00 cycles a tile); survivors 29 99 102 as before
handoff_sdc_01,vbw_slice,cts,5.2,0.0,0.4,,,,hand-off SDC writer and check on the 4_cts database with the placement estimate as SPEF; func and shift at SS TT FF all 1540 port slacks within 0.001 ps of the writing session; the check fails on a setup budget 1 ps long; top on its floorplan with an empty SPEF: func passes after the reset bounds into outputs were lowered by the reference arrival; shift differs on the unbuffered scan_en net by up to 0.059 ps; setup at SS and hold at FF from the slice tree stage
slice_route_04,vbw_slice,final,-6.8,-38.2,4.1,0,0,19147,mended RTL at 658ad3b (hazard forwarding); flow of release 1.0 without the repair stage; GRT +32.5 ps; setup lost 39.3 ps in detailed route on the encoder's record select (80 loads); views written not committed; partial sign-off: slack fails (setup -6.76 ps 11 endpoints; hold -5.0 ps FF at fill_rsp_data[185]); equiv crossings lvs electrical placement grid pass
top_route_10,vbw_top,repair round 1,13.4,0.0,-10.7,0,0,,trial of the mended top RTL at a57a6bb on the release slice views; GRT +31.7 ps hold +15.7/+6.0 ps; routed +28.0 ps hold -23.8/-26.5 ps before repair; second repair round not finished at the record
slice_route_05,vbw_slice,final,28.0,0.0,12.5,0,0,19726,mended RTL at 605da8c with route margins 50 ps setup and 22 ps hold at global route (30 and 12 before); GRT +41.1 ps hold +46.5/+22.0 ps; 12298 hold cells 8.2% of cell area; route 0 violations in 6 passes; sign-off slack passes setup +27.99 ps hold +7.43 ps; views committed at 5b9e2e2
handoff_sdc_02,both,handoff,,,,,,,make handoff-slice handoff-top on the routed frozen databases of make_signoff_06; all 12 hand-off SDC checks pass (1540 slice and 2292 top port slacks within 0.002 ps of the writing session); writer sessions 1.0 to 1.4 min each; ECO levels not run
make_signoff_06,both,signoff,6.8,0.0,6.8,0,0,,mended RTL from 605da8c to 89a4d51; make signoff with --record then led by hand; frozen slice SIGNOFF PASS (record); frozen top laid out (flow +10.0 ps setup hold +13.1/+6.8 ps) and SIGNOFF PASS (record) setup +6.85 ps hold +6.80 ps; flat SS +12.8 ps hold +13.1 ps FF +6.8 ps insertion 637.1 ps; ECO slice route stopped on DRT-1231 then killed for memory; ECOs not rebuilt
clock_insertion_02,vbw_top,cts,5.0,0.0,5.7,,,,top gate clones per 24 registers within 16 um on the column region nearest their registers; tree stage on make_signoff_07's placement: least group need -41.0 to +44.6 ps; top register latest 667.8 to 655.7 ps (estimate); flat latest 637.1 (top register) to 631.1 ps (slice flop); top registers 608.7 ps; skew 83.7 to 75.1 ps
make_signoff_07,vbw_top,final,7.2,0.0,6.0,0,0,7398.5,new top layout at e2d7336 on the slice views of 5b9e2e2; rst_fabric_n release clocked; GRT +26.9 ps; slew stage stopped on DRT-1231 and routed afresh (hold -3.9 ps FF); third repair round 123 nets; flat SS +5.2 ps hold +22.2 ps FF +6.0 ps insertion 631.1 ps (649.5 ps scaled RC); ECO slice first build failed electrical (net10685 344.4 ps) and was mended; second build +6.4 ps hold +4.2 ps FF with no electrical violator, not signed off
make_signoff_07,vbw_slice_eco,signoff,6.4,0.0,6.0,0,0,10883.4,ECO slice second build (near-load repeater on net10685): 752 twins; 2 replaced; 25 Vt swaps; 2 resized; 50 inserted; SIGNOFF PASS (record) 29 checks setup +6.36 ps hold +6.01 ps IR 0.667% clock 213.1 ps skew 70.3 ps; 0 banned
make_signoff_07,vbw_top_eco,signoff,3.0,0.0,8.0,0,0,7424.9,ECO top on the new top: scaled RC -35.8 ps to flow +6.5 ps hold +8.0 ps FF; 138 resized; 43 Vt swaps; 196 inserted (5 repeaters); 0 moved; SIGNOFF PASS (record) 30 checks setup +3.01 ps hold +8.02 ps IR 1.634% skew 96.7 ps; flat after ECO setup -2.8 ps insertion 657.8 ps; hand-off 24 SDC files pass
make_signoff_07,both,release,3.0,0.0,6.0,0,0,,release runs (--release) of the frozen slice of make_signoff_06 and the frozen top and both ECO levels of make_signoff_07: all four SIGNOFF PASS (30; 30; 30; 31 passed); record within 2% at each; rebuilt 4 of 4 at the frozen slice; tops read the slices' --record reports
make_signoff_08,vbw_top,final,11.9,0.0,6.9,0,0,7399.3,nets into the slice clock pins guided on M6 and M7 (clock_pins.tcl) and M3 strips beside the slice edges in the afresh routes; whole rebuild from a clean checkout led by hand after 1 h; slice rebuilt equal to its views and SIGNOFF PASS (release) 30 checks; flat SS +14.6 ps hold +17.9 ps FF +6.9 ps insertion 626.4 ps (644.5 ps scaled RC; setup -25.7 ps before ECO); check-clock-pins 0.3 um; ECO slice router killed for memory; top sign-off and ECOs not run
make_signoff_08,vbw_top,final,11.9,0.0,6.9,0,0,7399.3,stage 5_8_eco swapped wire26981 to SLVT for the one slew fault (output22946/A 320.6 ps); frozen own checks unchanged (SLVT 4.37%); --record sign-off killed for memory at 10:56 after 21 checks passed (slack 30 of 30; electrical 13 of 13; lvs; ir); no verdict
make_signoff_08,vbw_slice_eco,signoff,6.4,0.0,4.2,0,0,10883.4,ECO of commit 4bd70d5 on make_signoff_06's slice; both routes laid afresh after DRT-1231; 752 twins 2 replaced 25 Vt swaps 2 resized 50 inserted; SIGNOFF PASS (record) 29 checks setup +6.36 ps hold +6.01 ps as make_signoff_07
make_signoff_08,vbw_top_eco,final,5.3,0.0,7.1,0,0,,ECO of commit 4bd70d5; ports repaired against the flat reference (6.4 ps later at SS); 139 resized 19 Vt swaps 192 inserted (6 repeaters); 0 banned; flat SS setup +7.4 ps hold +23.2 ps insertion 653.2 ps skew 83.8 ps; sign-off not run
