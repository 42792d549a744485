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

![vbw_top routed: eight slices in two rows around the spine, which holds the top's own cells (run top_route_09)](runs/top_route_09.png)

The specification is in `doc/plan.rst` (architecture, floorplan, clocking,
budgets), `doc/interface.rst` (ports, formats, registers, ordering rules),
`doc/integration.rst`, `doc/models.rst` (protocol models) and
`doc/design_review.rst`.

## Targets and results

Each figure names the run that gave it. Runs are listed in `runs/runs.csv`,
with a record of each in `runs/`. All four configurations were rebuilt from
a clean checkout and signed off in one `make signoff`, make_signoff_03
(commit `8730873`, moved to `0c99c2b` during the run for the sign-off
flags; runs/make_signoff_03.rst): the frozen slice and top and the ECO slice
gave SIGNOFF PASS in release runs (`--release`). The ECO top is not signed
off: its run (with `--record`, since `runs/signoff.csv` had no row for it
yet) passed 28 checks, setup, hold, slew, IR, `drc` and `frozen` among them, and
failed `routing` on 4 M6 spacing markers between the clock trunk
`clk_core_centre` and the ECO-routed net `net17895`, since the router read
the trunk's wires at the default width (runs/trunk_probe_01.rst). The ECO
route now lays the trunk's nets again itself (commit `b6f2251`), which the
next whole run judges. The clock insertion limit of 595 ps is not met
(626.6 ps flat, 657.7 ps after the ECO) and stays open after three attempts.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, evenly spread workload | at least 990 tiles per 1000 cycles | 1000 | sign-off bench (`+test=workload`) |
| Raw tiles on an existing raw line | one every 16 cycles | one every 16 cycles on distinct lines and on one line, one pair every 32 alternating with one-plane tiles (open) | sign-off bench (`+test=raw`) |
| Compressed hit latency, slice edge to record write | at most 17 cycles | 15 cycles, 128 isolated tiles | `make latency` |
| L2 write beats, flush of all slices | about one a cycle | 1000 per 1000 cycles | sign-off bench (`+test=evict_sat`) |
| Slice cells at synthesis | about 26,000 | 71,172 | slice_route_03 |
| Top's own cells at synthesis | about 12,000 | 29,596 | make_signoff_03 |
| Slice starting utilization | 52% | 52.40% | `make check-utilization` on slice_route_03 |
| Plain channels between slices | at most 12 um | 10.368 um | `make check-channel` on top_route_06 (same floorplan in top_route_07) |
| Placed setup WNS at SS, slice | no worse than -47 ps | +7.2 ps | slice_route_03 (its placement) |
| Placed setup WNS at SS, top | no worse than -47 ps | +66.0 ps (`clk_core`) | top_route_06 (its placement) |
| Slice insertion, pin to flop or SRAM | at most 230 ps (plan) | 156.2 to 209.5 ps to flops, 174.7 to 207.6 ps to SRAMs (tree estimate, late) | slice_route_03 |
| Root to slice clock pin | 330 ps (plan) | 384.9 to 400.8 ps late, 338.0 to 351.9 ps early, routed (open) | top_route_06 |
| Root to any flop or macro, SS | at most 595 ps | 626.6 ps flat, at a slice flop; 645.9 ps with the kit update's scaled extraction; 657.7 ps flat after the ECO (open after three attempts: runs/clock_insertion_01.rst, slice_cts_03.rst, slice_cts_04.rst) | `make check-flat-SS`, `make check-insertion-eco` and `make eco-own-checks` in make_signoff_03 |
| Skew within `clk_core` | at most 100 ps | 74.5 ps late-arrival spread, flat | `make check-flat-SS` in make_signoff_03 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS in a release run (`--release`), 29 checks passed, the committed views equal the rebuilt ones | make_signoff_03 (make_signoff_01 and make_signoff_02 before) |
| Routed setup and hold, slice | no negative slack | +2.47 ps setup at SS, +1.72 ps hold at FF (`slack` 36 of 36) | make_signoff_03 (signoff_slice_04 and _05 before) |
| Slice clock latency and skew, routed | within the block's 595 ps and 100 ps | 196.7 ps and 52.9 ps (`clocks` 10 of 10) | make_signoff_03 |
| Slice clock-pin slew at TT | at most 60 ps | 45.3 ps (`clocks` 10 of 10) | make_signoff_03 |
| Slice slew, capacitance, fanout | Liberty and SDC limits | passed (`electrical` 13 of 13) | make_signoff_03 |
| Static IR drop, slice share | at most 1.0% | 0.647% | make_signoff_03 |
| Slice power, workload at SS | not specified | 54.7 mW | make_signoff_03 |
| SLVT share | at most 32% of cells | slice 16.18%, top 7.61% | `make check-slvt` in make_signoff_03 |
| Hold buffers | under 10% of cell area | slice 4.38%, top 8.40% | `make check-hold` in make_signoff_03 |
| Router violations and DRC, slice | none | 0 and 0 | make_signoff_03 |
| Router violations and DRC, top | none | 0 and 0 (`routing`, `drc`, `lvs` pass) | make_signoff_03 (top_route_09 before) |
| Scan chains, routed slice and top | every chain shifts | slice 4 chains, 10,493 flops; top 36 chains, 95,383 flops | `make scan-sim-slice`, `make scan-sim-top` in make_signoff_03 |
| Flat timing, SS | no negative slack | `func` setup +1.1 ps, hold +15.7 ps; `shift` setup +1407.5 ps, hold +14.0 ps | `make check-flat-SS` in make_signoff_03 (with the top's slew stage) |
| Flat timing, FF | no negative hold slack | `func` +3.3 ps, `shift` +3.3 ps | `make check-flat-FF` in make_signoff_03 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS in a release run (`--release`), 29 checks passed | make_signoff_03 (top_route_09 before) |
| Routed setup and hold, top | no negative slack | +2.16 ps setup at SS, +6.71 ps hold at FF | make_signoff_03 |
| Static IR drop, top share | at most 2.0% | 1.626% (VDD), 1.640% (VSS) at the slices' pins | make_signoff_03 |
| Top slew, capacitance, fanout | Liberty and SDC limits | passed (`electrical` 13 of 13; worst slew 316.9 ps against 320) | make_signoff_03 |
| Top power, workload at SS | not specified | 447.5 mW, slices included | make_signoff_03 |
| `make signoff` wall time, clean checkout | at most 6 h | 5 h 48 min in make_signoff_03; every stage but the ECO top's sign-off had ended by 4 h 31 min. On the replacement machine of make_signoff_04 (same size) the slice's flow took 2 h 18 min and the top's layout 4 h 20 min, with the same router passes, so the whole run does not fit in six hours there (open; runs/make_signoff_04.rst). In make_signoff_03 three sign-off stages were started or held back by hand and one start was killed for memory (runs/make_signoff_03.rst) | make_signoff_03 |
| Banned cells after the ECO | none at any level | 0 in the top's 2,421,548 instances and in the ECO slice's netlist (81,992 instances), counted once for each of the 8 placements; the check caught one banned flop planted in a copy of each level | `make eco-top-banned`, `make eco-top-banned-fault` in make_signoff_03 |
| ECO slice sign-off | SIGNOFF PASS | SIGNOFF PASS in a release run (`--release`), 29 checks passed: setup +6.5 ps at SS, hold +1.8 ps at FF, IR 0.656%, clock 207.6 ps and skew 68.2 ps, `frozen` passed | make_signoff_03 (eco_slice_02 before) |
| ECO top sign-off | SIGNOFF PASS | not signed off: SIGNOFF FAIL with 28 checks passed (`slack` 30 of 30, `electrical` 13 of 13 with the `clk_fabric` wire split, `ir`, `frozen`, `lvs`, `macros`, `drc` with 0 markers, `levels`, `goals`); `routing` fails on 4 M6 spacing markers between the trunk `clk_core_centre` and `net17895` (open); setup +10.8 ps at SS, hold +7.6 ps at FF, IR 1.627%, clock 561.5 ps and skew 87.3 ps, 444.4 mW | make_signoff_03 |
| Own checks on the ECO databases | as for the frozen design | flat SS setup +1.7 ps, hold +10.0 ps, skew 92.0 ps; FF hold +1.8 ps; insertion 657.7 ps (open); SLVT 15.46% / 7.61%; hold buffers 4.38% / 8.62%; scan shift passes on every chain | `make eco-own-checks` in make_signoff_03 |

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
eco_top_04); the hand-off views of all four (`make handoff`).

Open, with every sign-off miss listed in `signoff/pending`:

- Clock insertion misses the specified 595 ps at the latest slice flops:
  626.6 ps flat, 645.9 ps with the kit update's scaled extraction, and
  657.7 ps flat after the ECO (make_signoff_03). The slice pins arrive
  390.7 ps after the root and the slice tree adds 235.9 ps, over about
  1,210 um of clock wire from the corner root (runs/clock_insertion_01.rst).
  Three attempts did not close it: a wider trunk with longer segments, four
  settings of the slice's tree builder, and a planned slice tree
  (runs/slice_cts_03.rst, runs/slice_cts_04.rst). It stays listed with its
  best figure. Sign-off's own `clocks` check, which stops at the slices'
  timing views, passes at all four levels.
- The ECO top is not signed off. In make_signoff_03 its `routing` check
  found 4 M6 spacing markers between the clock trunk `clk_core_centre`
  (three times the minimum width) and `net17895`, at (420.4, 217.3) and
  (431.4, 217.3) um, on a wire that the ECO's incremental route laid beside
  the trunk; the router itself reported 0 violations. Its other 28 checks
  passed, `drc` among them. The router reads the trunk's wires, which it
  finds in the database, at the layer's default width (0.032 um for 0.096
  um: runs/trunk_probe_01.rst), so a wire 0.064 um from the real trunk
  looked clear to it where the LEF asks 0.072 um. The ECO route now lays
  the 13 trunk nets again itself on their guides, so that it knows their
  width (commit `b6f2251`); no ECO top built with it has been judged yet.
  The ECO top still needs a
  record run (the figures that make_signoff_03 recorded were not committed)
  and a release run. Release 1.0
  is not made: the other three configurations passed their release runs.
- make_signoff_04, the rebuild on a replacement build machine, did not end
  before the session landed (runs/make_signoff_04.rst). Every stage that
  ended repeats make_signoff_03's figures. Its stages took about twice as
  long on that machine, and three stages that start together after the
  slice's flow ended at once on a race between their sum files (fixed in
  commit `f26d876`), after which the run was led by hand. The frozen top's
  and both ECO levels' sign-off did not run to the end. The top's ECO route
  laid the 13 trunk nets again and ended with 0 router violations in round
  1; sign-off has not judged it yet.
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
- Mutant survivors 29, 100 and 103 are argued equivalent at the slice's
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
`make top-slew`, `make handoff`, `make checks-fault`, `make scan-sim-fault`, `make eco-slice` with
`make eco-slice-views`, `make eco-slice-banned` and `make eco-banned-fault`
(kit-update ECO of the slice), and `make model` with `make model-mutants`
(outside CI).
