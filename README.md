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

![vbw_top after placement: eight slices around the spine (run top_place_02)](runs/top_place_02.png)

The specification is in `doc/plan.rst` (architecture, floorplan, clocking,
budgets), `doc/interface.rst` (ports, formats, registers, ordering rules),
`doc/integration.rst`, `doc/models.rst` (protocol models) and
`doc/design_review.rst`.

## Targets and results

Each figure names the run that gave it; runs are listed in `runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, evenly spread workload | at least 990 tiles per 1000 cycles | 1000 | function_01 (`+test=workload`) |
| Overdraw throughput | not specified | 1000 tiles per 1000 cycles | function_01 (`+test=overdraw`) |
| L2 write beats during a flush of all slices | about one a cycle | 1000 per 1000 cycles | function_01 (`+test=evict_sat`) |
| One first-touch miss in 16 tiles | not specified | 669 tiles per 1000 cycles | function_01 (`+test=misses`) |
| Compressed hit latency, slice edge to record write | at most 17 cycles | assertion holds in every bench run (15 by design) | function_01 |
| Slice cells at synthesis | about 26,000 | 69,278 | slice_place_03 |
| Top's own cells at synthesis | about 12,000 | 31,111 | top_place_02 |
| Slice starting utilization | 52% | 51.9% | slice_place_03 |
| Placed setup WNS at SS, slice | no worse than -47 ps | +3.2 ps (TNS 0) | slice_place_03 |
| Placed setup WNS at SS, top (`clk_core`) | no worse than -47 ps | -18.7 ps (TNS -138.7 ps) | top_place_02 |
| Top spine height, 2:1 outline | about 60 um (plan) | 60.75 um | top_place_02 |
| SLVT share, slice | at most 32% of cells | 19.2% at synthesis, 13.9% placed | slice_place_03 |
| Slice clock insertion, pin to flop or SRAM, SS | at most 230 ps (plan) | 370.8 ps flops, 440.1 ps SRAMs | slice_cts_01 |
| Hold buffers, slice | under 10% of cell area | 1.72% | slice_cts_01 |
| Block insertion and skew, IR drop, top SLVT share | see `doc/plan.rst` | not measured yet | |

## Status

Closed: the specification, interface and integration documents; the two
Murphi models (`make model`); the full RTL of both levels at `LANES` = 16;
the reference model and the twelve-run testbench, whose sign-off `bench` and
`mutants` checks pass (run function_01); the four-state reset check
(`make xcheck`); the slice flow through placement and timing views
(slice_place_03); the top flow through placement with the eight slice
abstracts (top_place_02). Placed timing at SS is within 5% of the period at
both levels.

Open: clock trees, routing, GDS and the full sign-off at both levels; the
scan shift simulation; the flat timing, insertion, skew, IR-drop, SLVT and
hold-buffer scripts; coverage; the kit-update ECO. The design is not signed
off. Both levels are well above the plan's cell estimates (slice 69,278
against 26,000, the top's own logic 31,111 against 12,000), the first slice
clock tree (slice_cts_01) reaches 370.8 ps to the flops and 440.1 ps to the
SRAMs against the 230 ps slice budget,
and the reset bound from `rst_core_n` to `rast_ready` misses by 35.2 ps
(top_place_02). Raw tiles on an existing raw line take 29 cycles each
against the plan's 16 (slice RTL smoke test, not a repository run).

## Tools

The project needs the installed tools `signoff` (the project's sign-off
command), `yosys` (with `read_slang`), `openroad`, `verilator`, `iverilog`,
`klayout` and, for `make model` only, `rumur` (Debian package). The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

## Commands

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs `signoff run signoff/vbw_top.toml --only lock,design,bench,mutants`,
the slice flow through placement and views with its floorplan and scan check
(and that check's bad-input test), `signoff run --early` on both levels, and
the four-state reset check with its bad-input run. It takes about 20 minutes
on 15 cores.

Other targets: `make slice-place`, `make slice-views`, `make top-place`,
`make top-check-fails`, `make xcheck`, and `make model` with
`make model-mutants` (outside CI, about three and four minutes).
