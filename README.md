# Ishizuchi-VBW

Ishizuchi-VBW is the compressed-depth visibility buffer writer of one raster
partition of a desktop GPU's render backend. It takes one 8x8 tile per cycle
from the rasterizer, depth-tests every covered pixel against the stored
visibility buffer, and keeps per-pixel depth and visibility ID compressed (one
plane, two planes with a select mask, or raw pixels) in eight slice caches
backed by L2. It is implemented on ASAP7 for `clk_core` at 0.943 ns
(1.06 GHz) at the slow corner. The top level `vbw_top` holds its own logic
(raster input, distributor, fast clear, AHB-Lite registers on `clk_fabric`,
the spine and the L2 ports) and eight copies of the hardened slice
`vbw_slice`, each with 16 depth-test lanes and 11 SRAM macros (88 in all).

![vbw_top routed: eight slices in two rows around the spine, which holds the top's own cells (run make_signoff_08)](runs/make_signoff_08.png)

The specification is in `doc/plan.rst` (architecture, floorplan, clocking,
budgets), `doc/interface.rst` (ports, formats, registers, ordering rules),
`doc/integration.rst`, `doc/models.rst` (protocol models) and
`doc/design_review.rst`.

## Targets and results

Each figure names the run that gave it. Runs are listed in `runs/runs.csv`,
with a record of each in `runs/`.

**Release 1.0.** All four configurations, the slice and the top, frozen
and after the kit-update ECO, are signed off: each gave SIGNOFF PASS in a
release run (`signoff run --release`) of make_signoff_04, a whole rebuild
from a clean clone on a replacement build machine (runs/make_signoff_04.rst).
The run was built from commit `f26d876`; the commits after it up to the
release change only documents, the sign-off record (`runs/signoff.csv`,
with the ECO top's rows from that run's `--record` run) and the pending
list. It was not one untouched `make signoff`: a race in the flow's sum
files (fixed in `f26d876`) ended three stages at once, after which the run
was led by hand, and it was stopped and resumed from its kept build folder
in the ECO top's second round. Open at the release, each a row of
`signoff/pending` with its figure and cause: the clock insertion (626.6 ps
flat frozen, 645.9 ps with the scaled extraction, 657.3 ps flat after the
ECO, against 595, after three attempts), the mixed raw and compressed
stream (32 cycles a pair against 20), and the wall time of `make signoff`
(not within six hours on this machine). The earlier whole run,
make_signoff_03, had signed off the frozen slice and top and the ECO slice
in release runs on the first machine; its ECO top failed `routing` on 4 M6
spacing markers beside the clock trunk, which the ECO route's relaying of
the trunk's nets (commit `b6f2251`, runs/trunk_probe_01.rst) removed.

make_signoff_05 rebuilt all four from the release commit `95f984b` on the
next replacement build machine and repeats the release (runs/make_signoff_05.rst):
all four configurations gave SIGNOFF PASS in release runs, whose
`record` check holds every figure within 2% of make_signoff_04's, and the
own checks gave the same figures. It was not untouched either. The
kernel killed the ECO top's router for memory beside a flat timing run and
the ECO slice's sign-off, and the frozen top's first sign-off failed
`power`, `ir` and `levels` because the slice's run, which started after
it, had emptied the folder of the slice's report. Both faults lie in the
stage order of `flow/signoff.mk`, which now runs the sign-off stages in
pairs, each top after its own slice (commit `a6d9c48`); that order has not
yet run whole.

**After release 1.0.** Three faults of the RTL are mended since the
release, each with a check in the sign-off bench that failed before its mend
(runs/function_02.rst and the table of RTL changes below): a COMMAND write at
the first `clk_fabric` edge after `rst_fabric_n` fell started its command; a
fill or an eviction open when a command applied a new L2_BASE was split
between the two regions; and a slice took a compressed tile every 6 cycles
on A, B, A, B. The hand-off SDC is now written for each mode and corner with
plain port delays (integration notes, section 11). The mended design is
laid out and signed off again in two runs. make_signoff_06
(runs/make_signoff_06.rst, from commit `89a4d51`) built the frozen slice,
which is signed off (SIGNOFF PASS in a `--record` run, after the global
route's margins were widened in slice_route_05), and its views in
`views/vbw_slice` are the mended slice's. make_signoff_07
(runs/make_signoff_07.rst, the layout of commit `e2d7336`) laid the top out
again on those views, with its clock gates cloned per group of registers
(runs/clock_insertion_02.rst) and the release of `rst_fabric_n` timed as a
clocked `clk_fabric` input. The top's sign-off gave SIGNOFF PASS in a
`--record` run (29 checks). The kit-update ECO of both levels was built
again on these layouts in make_signoff_07, from commit `28e3c6f`, after a
mend of the ECO slice's first build's slew miss, and both ECO levels gave
SIGNOFF PASS in `--record` runs (29 checks at the slice, 30 at the top).
Release runs (`signoff run --release`) of the same four databases then
gave SIGNOFF PASS at every level, with their `record` check holding every
figure within 2% of `runs/signoff.csv` (30 checks each at the frozen slice,
frozen top and ECO slice, 31 at the ECO top). The two tops' release runs
read the slices' reports of the `--record` runs, of the same databases.
The project's own checks still miss the clock insertion in all three
checks (`signoff/pending`), so the mended design is not signed off in
full.

make_signoff_08 (runs/make_signoff_08.rst) lays the top out again with the
nets from the column buffers to the slice clock pins guided on M6 and M7,
where the global router had given three of them 30 um branches on M3. It
was started as one `make signoff` from a clean checkout on a replacement
build machine and led by hand after its first hour. The frozen slice was
rebuilt equal to its committed views and gave SIGNOFF PASS in a release
run (30 checks). On the new top, flat timing reads a latest clock arrival
of 626.4 ps (631.1 ps in make_signoff_07) and 644.5 ps with the scaled
extraction, both within release 1.0's listed figures, and every other own
check on the frozen levels passes. The finished top had one slew fault
(320.6 ps against 320 at an AHB output buffer), which a final pass of
SLVT swaps on the routed wires (stage `5_8_eco`, commit `57c1ce7`) now
mends; the own checks gave the same figures on the mended top. Its
`--record` sign-off was killed for memory after 21 of its checks had
passed (`slack`, `electrical`, `lvs`, `ir` and `power` among them), so
the new top is not yet signed off. The kit-update ECO of both levels was
built on it from commit `4bd70d5`, whose top stages repair the ports
against the reference of flat timing (integration notes, sections 11 and
12). On these ECO levels flat timing passes setup at SS (+7.4 ps, where
make_signoff_07's ECO missed three raster inputs by 2.8 ps), with its port
reference 607.1 ps late against the 602.8 ps of the ECO top's own
timing, and reads a latest clock arrival of 653.2 ps, within release
1.0's 657.3 ps. The ECO slice gave SIGNOFF PASS in a `--record` run (29
checks) with make_signoff_07's figures. The ECO top's sign-off and the hand-off were not run,
so the sign-off rows of the top and of the ECO top below are
make_signoff_07's, whose top layout the flow no longer builds. Rows that name
make_signoff_06, make_signoff_07, make_signoff_08 or slice_route_05 give
the mended design's figures. Every other layout and
sign-off figure below is release 1.0's (commit `95f984b`).

Rows and figures marked (estimate) are timing and power that rest on the
SRAMs' one typical Liberty view, which is used at SS and at FF with a 10%
derate. They are estimates on the typical-only SRAM model.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, evenly spread workload | at least 990 tiles per 1000 cycles | 1000 | sign-off bench (`+test=workload`) |
| Raw tiles on an existing raw line | one every 16 cycles | one every 16 cycles on distinct lines and on one line, one pair every 32 alternating with one-plane tiles (open) | sign-off bench (`+test=raw`) |
| Compressed tiles in one slice, same address or not | one every 4 cycles | 4.00 cycles a tile on A, B, A, B, on A, A, B, on A, B, B and on A, B, A, C (6.00 to 5.31 before the hazard mend) | sign-off bench (`+test=overdraw`), function_02 |
| Compressed hit latency, slice edge to record write | at most 17 cycles | 15 cycles, 128 isolated tiles | `make latency` |
| L2 write beats, flush of all slices | about one a cycle | 1.00 a cycle for two-plane lines (`bench_l2w_beats_per_kcycle` 1000), 0.93 to 0.98 for raw and one-plane lines mixed, and about 0.8 for one-plane lines alone, the format of every fully covered tile (2048 beats in 2721 cycles), because a line eviction waits for its packer job | sign-off bench (`+test=evict_sat`, two-plane lines), which does not measure the other two |
| Slice cells at synthesis | about 26,000 | 70,459 | slice_route_05 |
| Top's own cells at synthesis | about 12,000 | 29,948 | make_signoff_06 |
| Slice starting utilization | 52% | 52.25% | `make check-utilization` in make_signoff_06 |
| Plain channels between slices | at most 12 um | 10.368 um | `make check-channel` in make_signoff_08 |
| Placed setup WNS at SS, slice (estimate) | no worse than -47 ps | +35.2 ps | slice_route_05 (its placement) |
| Placed setup WNS at SS, top (estimate) | no worse than -47 ps | +40.8 ps (`clk_core`) | make_signoff_07 (the top's placement) |
| Slice insertion, pin to flop or SRAM | at most 230 ps (plan) | 160.7 to 206.1 ps to flops, 183.2 to 193.3 ps to SRAMs (tree estimate, late) | slice_route_05 |
| Root to slice clock pin | 330 ps (plan) | 384.9 to 400.8 ps late, 338.0 to 351.9 ps early, routed (open) | top_route_06 |
| Root to any flop or macro, SS | at most 595 ps | 626.4 ps flat, at a slice flop, and 644.5 ps with the kit update's scaled extraction (make_signoff_08, the clock wires into the slice pins on M6 and M7); 653.2 ps flat after the ECO (make_signoff_08, ECO of commit `4bd70d5`); at release 1.0 626.6 ps flat, 645.9 ps with the scaled extraction and 657.3 ps flat after the ECO (make_signoff_04); open after three attempts and the top's gate clones (runs/clock_insertion_01.rst, slice_cts_03.rst, slice_cts_04.rst, clock_insertion_02.rst) | `make check-flat-SS`, `make check-insertion-eco` and `make eco-own-checks` in make_signoff_08 |
| Skew within `clk_core` | at most 100 ps | 74.0 ps late-arrival spread, flat | `make check-flat-SS` in make_signoff_08 |
| Wires into the slice clock pins | on the clock layers (own check, at most 5 um on M1 to M4 a net) | 0.3 um at most; three nets on M7 and one with a 30.4 um branch on M5 | `make check-clock-pins` in make_signoff_08 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS in a `--record` run (29 checks) and in a release run (30 checks, `rebuilt` and `record` passed) | make_signoff_06 (`--record`), make_signoff_07 and make_signoff_08 (release runs; make_signoff_08 rebuilt the slice from a clean checkout) |
| Routed setup and hold, slice (estimate) | no negative slack | +27.99 ps setup at SS, +7.43 ps hold at FF (`slack` 36 of 36) | make_signoff_06 (slice_route_05) |
| Slice clock latency and skew, routed | within the block's 595 ps and 100 ps | 201.8 ps and 60.3 ps (`clocks` 10 of 10) | make_signoff_06 |
| Slice clock-pin slew at TT | at most 60 ps | 48.6 ps (`clocks` 10 of 10) | make_signoff_06 |
| Slice slew, capacitance, fanout | Liberty and SDC limits | passed (`electrical` 13 of 13) | make_signoff_06 |
| Static IR drop, slice share | at most 1.0% | 0.658% | make_signoff_06 |
| Slice power, workload at SS (estimate) | not specified | 54.9 mW | make_signoff_06 |
| SLVT share | at most 32% of cells | slice 15.85%, top 4.36% | `make check-slvt` in make_signoff_08 |
| Hold buffers | under 10% of cell area | slice 9.89%, top 5.49% | `make check-hold` in make_signoff_08 |
| Router violations and DRC, slice | none | 0 and 0 | make_signoff_06 (slice_route_05) |
| Router violations and DRC, top | none | 0 and 0 (`routing`, `drc`, `lvs` pass) | make_signoff_07 |
| Scan chains, routed slice and top | every chain shifts | slice 4 chains, 10,499 flops; top 36 chains, 95,546 flops | `make scan-sim-slice` in make_signoff_06, `make scan-sim-top` in make_signoff_08 |
| Flat timing, SS (estimate) | no negative slack | `func` setup +14.6 ps, hold +17.9 ps; `shift` setup +1045.3 ps, hold +6.5 ps | `make check-flat-SS` in make_signoff_08 |
| Flat timing, FF (estimate) | no negative hold slack | `func` +6.9 ps, `shift` +6.9 ps | `make check-flat-FF` in make_signoff_08 |
| Release of `rst_fabric_n` into `ahb_hreadyout` | a clocked `clk_fabric` input at the port budget (470 ps `func`, 2.0 ns `shift`), timed in setup and hold (integration notes, sections 3 and 4) | `func` setup +471.1 ps, hold +447.9 ps at SS and +300.7 ps at FF; `shift` setup +5441.1 ps | `make check-flat-SS`, `make check-flat-FF` in make_signoff_08 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS in a `--record` run (29 checks) and in a release run (30 checks, `record` passed) | make_signoff_07 |
| Routed setup and hold, top (estimate) | no negative slack | +2.42 ps setup at SS, +6.04 ps hold at FF (`slack` 30 of 30) | make_signoff_07 |
| Static IR drop, top share | at most 2.0% | 1.633% (VDD), 1.648% (VSS) at the slices' pins | make_signoff_07 |
| Top slew, capacitance, fanout | Liberty and SDC limits | passed (`electrical` 13 of 13; worst slew 319.4 ps against 320) | make_signoff_07 |
| Top power, workload at SS (estimate) | not specified | 451.8 mW, slices included | make_signoff_07 |
| `make signoff` wall time, clean checkout | at most 6 h | make_signoff_05, on the current machine: make's own count 5 h 19 min, to the end of the ECO top's sign-off, with the ECO top's stages, the frozen top's sign-off and the own ECO checks run again by hand after a memory kill and a fault of the stage order, all ended after 5 h 53 min (open: the corrected order has not run whole, and its critical path is about 5 h 45 min, plan section 14). make_signoff_03 took 5 h 48 min with hand steps; on the slower machine of make_signoff_04 the slice's flow took 2 h 18 min and the top's layout 4 h 20 min | make_signoff_05 |
| Banned cells after the ECO | none at any level | 0 in the top's 2,426,508 instances and in the ECO slice's netlist (88,719 instances), counted once for each of the 8 placements; the check caught one banned flop planted in a copy of each level | `make eco-top-banned`, `make eco-top-banned-fault` in make_signoff_07 (make_signoff_05 and _04 at release 1.0) |
| ECO slice sign-off | SIGNOFF PASS | SIGNOFF PASS in a `--record` run (29 checks) and in a release run (30 checks): setup +6.36 ps at SS, hold +6.01 ps at FF (estimate), IR 0.667%, clock 213.1 ps and skew 70.3 ps, 54.5 mW (estimate), `frozen` passed (2 cells changed place, both replaced banned cells) | make_signoff_07, and make_signoff_08 (`--record`, 29 checks, the same figures) (release runs of release 1.0 in make_signoff_05 and _04) |
| ECO top sign-off | SIGNOFF PASS | SIGNOFF PASS in a `--record` run (30 checks) and in a release run (31 checks): setup +3.01 ps at SS, hold +8.02 ps at FF (estimate), IR 1.634%, clock 565.9 ps and skew 96.7 ps, 448.5 mW (estimate); `routing` 6 of 6, `drc` passed; `frozen` 6 of 6 (196 cells inserted, 181 resized or taken to another threshold voltage, none moved) | make_signoff_07 (release runs of release 1.0 in make_signoff_05 and _04) |
| Own checks on the ECO databases | as for the frozen design | flat SS setup +7.4 ps (estimate), hold +23.2 ps (estimate), skew 83.8 ps, insertion 653.2 ps (open), `shift` setup +951.8 ps and hold +6.4 ps; the FF, SLVT, hold-buffer, clock-pin and scan steps were stopped with the session (make_signoff_07: FF hold +6.0 ps, SLVT 14.99% / 4.49%, hold buffers 9.88% / 5.51%, scan shift passed); at release 1.0 setup +0.9 ps and insertion 657.3 ps | `make eco-own-checks` in make_signoff_08 (flat timing at SS), make_signoff_07 (make_signoff_05 and _04 at release 1.0) |

## Outline and RTL freeze

The RTL is frozen at commit `85fee1c` (raster input register and registered
merge grant). From here on an RTL change needs a reason from a report, a
review finding or a failing test. The changes since then, each with its
reason in the commit, are listed below.

| Commit | Change | Reason |
|---|---|---|
| `250b2f9` | raster input checks wait for the first reset | gate simulation of the slice failed from a random start, because the checks ran before the synchronized reset had acted; no behaviour changes, but the top's synthesized netlist did change (29,604 cells against 29,577), so the top was rebuilt from synthesis in top_route_02 |
| `6f052ba` | raw-line tiles through a park and a row engine beside the pipeline | sign-off goal `bench_raw_cycles_per_tile` read 29 against 16; the top's netlist is unchanged by it, and the slice is rebuilt from synthesis |
| `053f309` | a raw-line tile behind a parked, running or finishing raw tile of its line parks behind it, and a one-plane tail takes such a tile out again | `+test=raw` read "raw_rate one raw line: 25 cycles per tile over 48 tiles" against the specified 16 (pending row `raw-same-line`) |
| `053f309` | the checks of every slice module wait for the first reset | top gate simulation in sign-off failed at 0 ns with "vbw_fill.sv:218: Assertion failed in vbw_tb.dut.u_g_slice[0].u_slice.u_fill", because the checks ran before the first reset; no behaviour changes |
| `0e8d501` | the checks of every slice module wait for four reset cycles in a row | top gate simulation in sign-off failed from seed 3 at 2 ns with "vbw_evict_packer.sv:271: Assertion failed in vbw_tb.dut.u_g_slice[1].u_slice.u_packer": the slice's reset passes four registers that start random, and a one-cycle low pulse from them enabled the checks; no behaviour changes and the netlists hold none of this code |
| `6260c38` | every lasting effect of an AHB transfer waits for the edge at which the synchronized fabric reset can cancel it (one more wait state on a COMMAND write), and the core side of the command handshake ignores a request still high when it leaves reset | `+test=reset_fabric` read "BENCH FAIL reset_fabric clear with its address phase at edge E+0 of the reset: 4 of the 4 tiles (0..3,20) changed in L2" (function_02): a COMMAND write at the first edge after the pin fell started its command |
| `a57a6bb` | the L2 port keeps the L2_BASE of each fill's and eviction's beat 0 for its later beats | `+test=clear_flush` read "BENCH FAIL fill of tile (193,16) in slice 1: beat 2 requested at L2_BASE 01, its beat 0 at 00" (function_02) |
| `658ad3b` | a compressed tile forwards from the youngest in-flight tile of its address; two slots ahead, the record and mask read registers take that tile's record write | `+test=overdraw` read "BENCH FAIL overdraw A,B,A,B: 6.00 cycles per tile against 4" (function_02) |

The slice outline and its pin placement are frozen with the RTL:

| Level | Die (um) | Die area (um2) | Run |
|---|---|---|---|
| `vbw_slice` | 204.768 x 177.120 | 36,268.5 | slice_place_03, held in slice_route_03 |
| `vbw_top` | 870.912 x 435.456 | 379,243.9 | top_place_03, held in top_route_06 and top_route_07 (signoff_top_04: die_area_um2 379,240) |

The rebuild on the raw park RTL had moved both outlines (205.200 x 177.120
um in slice_route_02), because `flow/vbw_slice/outline.tcl` derived the
slice's width from the synthesized area. The settings now hold the frozen
core (`frozen_core_size`). The outline script stops if the macro
arrangement no longer fits it, and the floorplan check holds the starting
utilization to 52% within one point (52.4% on the current netlist).
slice_route_03 and top_route_06 are built on the frozen outlines above.

## Status

Closed: the specification and models; the RTL of both levels at
`LANES` = 16, with raw tiles at 16 cycles on one line and on distinct lines;
the twelve-run testbench with coverage and mutants; the flows of both levels
to GDS and hand-off views; scan chains at both levels with the shift
simulation; the four-state reset check; the latency check.

Closed since: top sign-off and the top's slew and IR drop (top_route_09);
the frozen slice, the frozen top and the ECO slice, signed off in release
runs of one whole `make signoff` (make_signoff_03); the ECO top's slew: the
ECO's repeater pass now splits the wire from the `clk_fabric` port, which
the updated capacitance had taken over the slew limit (eco_top_03,
eco_top_04); the hand-off views of all four (`make handoff`); the ECO
top's routing beside the clock trunk (make_signoff_04: the ECO route lays
the 13 trunk nets again, and `routing` passes) and with it the sign-off of
all four configurations in release runs of make_signoff_04, release 1.0.

Open, with every sign-off miss listed in `signoff/pending`:

- The mended RTL of function_02 is signed off at all four levels: the
  frozen slice (make_signoff_06), and the frozen top, the ECO slice and the
  ECO top (make_signoff_07), in `--record` runs and then in release runs.
  These were separate runs led stage by stage on a kept build folder, not
  one untouched `make signoff`. The ECO slice's first build
  failed `electrical` in its sign-off on one net of 87 loads that the
  repeater pass had left to `repair_design`; the pass now gives such a net
  a repeater, and the second build passed. The slice's hold buffers stand
  at 9.89% of its cell area against the limit of 10% (9.88% in the ECO
  slice).
- Flat timing of the ECO levels passes setup at SS (+7.4 ps) on the ECO
  of make_signoff_08. The port budgets count from the mean register
  arrival, which flat timing takes over the slices' registers as well,
  and the top's own timing over the top's registers alone. Each ECO stage
  of the top now moves its port delays to the flat reference before it
  repairs (commit `4bd70d5`). Under the updated capacitance the ECO's
  final stage put the flat reference 6.4 ps after the top's own at SS
  (609.2 against 602.8 ps, late), and flat timing read it at 607.1 ps. In
  make_signoff_07's ECO, repaired against the top's own reference, flat
  setup missed three raster inputs by 2.8 ps.
- Clock insertion misses the specified 595 ps at the latest slice flops:
  626.4 ps flat on the mended design and 644.5 ps with the kit update's
  scaled extraction and 653.2 ps flat after the ECO (make_signoff_08), and
  at release 1.0 626.6 ps flat, 645.9 ps with the scaled extraction and
  657.3 ps flat after the ECO (make_signoff_04). The column buffers
  that drive the slice pins switch about 380 ps after the root and the
  slice tree adds about 240 ps, over
  about 1,210 um of clock wire from the corner root. Three attempts did not
  close it: a wider trunk with longer segments, four settings of the
  slice's tree builder, and a planned slice tree
  (runs/clock_insertion_01.rst, runs/slice_cts_03.rst,
  runs/slice_cts_04.rst). The top's gate clones took its own registers
  under the slices' (runs/clock_insertion_02.rst), and guides on M6 and M7
  for the nets into the slice clock pins took back the 4.7 ps that their
  M3 branches had cost (runs/make_signoff_08.rst). The mended slice's
  leaf stage (87.1 ps) was not laid out again. It stays listed with
  its best figure. Sign-off's own `clocks` check, which stops at the
  slices' timing views, passes at every level signed off.
- The writer of the hand-off SDC, with plain port delays for each mode and
  corner, and its check against the slacks of the writing session
  (integration notes, section 11) pass on all four levels of
  make_signoff_07, all 24 files within 0.002 ps. The writer now reads
  bounds from one edge of a pin, which the top's `rst_fabric_n` bounds
  use.
- make_signoff_05, the rebuild on the current build machine, repeats the
  release figures but was led by hand from its third hour: the ECO top's
  router was killed for memory, and the frozen top's sign-off ran before
  the slice's report existed (runs/make_signoff_05.rst). The stage order
  is corrected (plan section 14) and has not yet run whole.
- make_signoff_04, the rebuild on a replacement build machine, repeats
  make_signoff_03's figures at every stage, but was not one untouched run:
  three stages that start together after the slice's flow ended at once on
  a race between their sum files (fixed in commit `f26d876`), the run was
  then led by hand, and it was stopped once and resumed from its kept build
  folder (runs/make_signoff_04.rst). Its stages took about twice as long
  as on the first machine.
- make_signoff_03 needed a hand: its first commit asked the sign-off command
  for `--release` with `--record`, which it refuses, so the slice's sign-off
  ran by hand and three stage locks were held to keep the memory plan.
  `flow/signoff.mk` now holds the order that the run took, which has not
  yet run untouched from a clean checkout.
- The frozen flow's repair rounds after routing still remove every wire and
  route the whole top and slice again; the incremental route that the slew
  stage and the ECO use is not yet applied to them, since that changes both
  levels' layouts and the committed slice views.
- `raw-mixed-stream`: a raw tile and a one-plane tile alternating on one raw
  line take 32 cycles a pair against 20 (pending row).
- The slice and the top's own logic are well above the plan's cell
  estimates. The locked limits allow 52,000 and 24,000 cells, and the size
  check passes on the logic cells.
- Mutant survivors 29, 99 and 102 (function_02) are argued equivalent at the slice's
  ports in `doc/design_review.rst` (item S3 and section 5).
- The plan's double-width trunk on M6 and M7 is not legal on the kit (M6.W.3,
  M7.W.3), so the trunk takes three times the width.

## Tools

The project needs the installed tools `signoff` (the project's sign-off
command), `yosys` (with `read_slang`), `openroad`, `sta`, `verilator`,
`iverilog`, `klayout` and, for `make model` only, `rumur` (Debian package).
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Commands

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs `signoff run signoff/vbw_top.toml --only
lock,design,bench,mutants,coverage`, the slice flow through placement and
views with its floorplan and scan check (and that check's bad-input test),
`signoff run --early` on both levels, the four-state reset check and the
latency check with their bad-input runs. It takes about 20 minutes on 15
cores.

`make signoff` rebuilds every level from a clean checkout to GDS, runs
`signoff run` on the slice and then the top, runs the project's own checks
(`make checks`, `make scan-sim`, `make xcheck`, `make latency`), applies the
kit-update ECO to both levels and signs them off (`signoff/vbw_slice_eco.toml`,
`signoff/vbw_top_eco.toml`), and collects the hand-off views of all four in
`build/handoff` (`make handoff`). Its stages run side by side as far as their
inputs and the memory plan allow, each at a thread count fixed in
`flow/signoff.mk` (section 14 of `doc/plan.rst`). The top starts from the slice views
committed in `views/vbw_slice`, which `make slice-commit-views` refreshes from
the routed slice and which the slice's sign-off holds equal to a fresh build.
The run writes each stage's start, end and wall time to
`build/signoff/logs/stages.csv`, and prints what passed and what is pending.

Other targets: `make slice-cts`, `make slice-route`, `make slice-final`,
`make slice-final-views`, `make slice-grt-views` (views of the globally
routed slice, which let the top start beside the slice's detailed route
when `TOP_SLICE_LEF`, `TOP_SLICE_LIB_SS` and `TOP_SLICE_LIB_FF` name them),
`make slice-final-image`, `make slice-repair` and `make top-repair` (an
ECO repair on the extracted wires; the slice's finish reads it when
`SLICE_FINAL_SOURCE` is `5_3_repair`, and the top's finish reads its
second round, `5_4_repair`, by default),
`make top-place`, `make top-cts`,
`make top-route`, `make top-final`, `make top-views`, `make top-bumps`,
`make top-slew`, `make handoff`, `make handoff-trial` (the hand-off SDC
writer and its check on the slice's clock tree database),
`make handoff-sdc-fault`, `make checks-fault`, `make scan-sim-fault`,
`make eco-slice` with
`make eco-slice-views`, `make eco-slice-banned` and `make eco-banned-fault`
(kit-update ECO of the slice), and `make model` with `make model-mutants`
(outside CI).
