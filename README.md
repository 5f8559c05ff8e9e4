# Ekibastuz-LLR

Ekibastuz-LLR is the PAM4 soft-decision slicer and LLR generator of one receive lane at 53.125 GBd. It slices 48 symbols in every cycle of a 1.107 GHz core clock against four speculative threshold sets (a one-tap DFE folded into the slicer), resolves the DFE branch across the lane, and gives two 5-bit max-log LLRs and a Gray-coded decision for each symbol. A noise model of 16 bins (previous level by current level) adapts each bin's mean and variance from the decided symbols, and derives the thresholds, inverse variances and LLR factor from them. It is built in ASAP7 as twelve copies of one hardened tile (`llr_tile`) under a top partition (`llr_top`) on an L-shaped outline.

The design is **not signed off**. The RTL, the testbench, the reference model and the flow through placement exist at both levels. The tile places within the timing target; the top does not place or route cleanly yet, and no level has been routed through sign-off.

![placed tile](runs/tile_place.png)

The placed tile (run `tile_place_3`): the scripted symbol-pipeline registers in their four columns and the statistics chain registers along the east edge are drawn in red.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 903.3 ps, 30 ps setup uncertainty, 5% OCV | tile placed: WNS -29.6 ps (ideal clock); tile routed trial: -31.6 ps with extracted parasitics; top placed: WNS -407 ps | `tile_place_3`, `tile_route_trial`, `top_place_3` |
| hold, SS and FF | met, 8 ps uncertainty | tile placed: -8.9 ps at FF before the clock tree; routed trial: +8.0 ps at FF | `tile_place_3`, `tile_route_trial` |
| throughput | 48 symbols a cycle | 48 | bench `workload`, 3f42a60 |
| sample-to-LLR latency | at most 24 cycles | 19 | bench `workload`, 3f42a60 |
| bin update loop | within two cycles | two-cycle loop, all bins on one edge | specification; bench |
| SLVT share | at most 32% at each level | tile 21.6% after placement, 27.2% in the routed trial; top not counted | `tile_place_3`, `tile_route_trial` |
| tile starting utilization | 58% | 57.9% | `tile_place_3` |
| channels between tiles | at most 12 um | 4.32 um | `top_place_1` |
| strips | at most 20 um | 19.44, 19.01, 18.98 um | `top_place_1` |
| static IR drop | 3% (0.5% tile, 2.5% top) | not run | |
| skew at port registers | within the kit's 30 ps | tile routed trial: 23.7 ps at SS, 27.4 ps at FF | `tile_route_trial` |
| layers | tile M1-M5; top M1-M7; M8-M9 power | tile routed trial on M2-M5, 0 router violations; top not routed | `tile_route_trial` |
| cells (estimates) | tile about 27,000; top about 18,000 | tile 45,540 (CANDIDATES = 3); top 54,671 | `synthesis_count` |
| sign-off | SIGNOFF PASS at tile and top | not run: no routed layout | |

## What is closed and what is open

Closed: the specification and interface description; the bit-exact, cycle-exact reference model and its eleven bench cases; the full-size RTL; `signoff run --only lock,design,bench,coverage,mutants` passes at the top (run `signoff_mut_top2`); the four-state reset simulation (15 of 15); the tile's flow through placement with its scripted register columns and slot check; the tile's placed timing within 5% of the period; `signoff run --early` on the placed tile.

Open, each with its figure in `signoff/pending`:

- the top's placement: -407 ps at SS after the third run, on three control paths (the `llr_valid` AND across the L, the hub's variance-step fan-out, and valid registers that synthesis merges across tiles), and 70,367 units of global-route overflow in the side strips (`runs/top_place_1.rst` to `runs/top_place_3.rst`);
- the clock trees, routing, GDS and every layout and timing check of `signoff` at both levels (the tile's first clock-tree run was stopped at -47.5 ps when repair stopped converging, `runs/tile_place.rst`);
- the sizes: the tile and the top are both well above their estimates (`runs/synthesis_count.rst`);
- four mutants that the bench does not catch (`runs/mutants.rst`);
- the port-budget reference against the clock insertion delay (case C3 of `doc/design_review.rst`).

## Running it

The test command is `bash .ci/run`. It installs what it needs and runs `make ci` (`tests/ci.sh`): the model's self-test, the four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile's flow through placement with the slot check and `signoff run --early`, the top's synthesis and floorplan with `signoff run --early`, and the floorplan check. It ends with a line `ci: N passed, N failed`. On commit a0c095a, from a fresh clone with an empty HOME, it gave `ci: 9 passed, 0 failed` in about 33 minutes on a loaded machine, most of it the tile's placement.

Other targets: `make tile-place`, `make top-place`, `make tile-route`, `make tile-final`, `make tile-views`, `make bench`, `make cases` (regenerates `tests/cases` from the model), `make reset-sim`. Each stage keeps its database under `build/`, and reruns when the content of its inputs changes.

Tools that the project needs, as installed on the build machine: `signoff` (the sign-off command, which judges the design and is the only measure of sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Where things are

| path | content |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | bench cases, the reset simulation, the CI script |
| `flow/` | Yosys and OpenROAD stage scripts, constraints by level and mode, checks |
| `signoff/`, `designs/` | the `signoff` configuration of each level, and the locked limits |
| `runs/` | the table of runs, their records and pictures |
