# Ekibastuz-LLR

Ekibastuz-LLR is the PAM4 soft-decision slicer and LLR generator of one receive lane at 53.125 GBd. It slices 48 symbols in every cycle of a 1.107 GHz core clock against four speculative threshold sets (a one-tap DFE folded into the slicer), resolves the DFE branch across the lane, and gives two 5-bit max-log LLRs and a Gray-coded decision for each symbol. A noise model of 16 bins (previous level by current level) adapts each bin's mean and variance from the decided symbols, and derives the thresholds, inverse variances and LLR factor from them. It is built in ASAP7 as twelve copies of one hardened tile (`llr_tile`) under a top partition (`llr_top`) on an L-shaped outline.

The design is **not signed off** as a whole. The tile is signed off: `signoff run` on its final database, after a targeted ECO and threshold swaps on the routed tile, gives SIGNOFF PASS with 26 checks passed (run `tile_signoff_10`, on the tile rebuilt from the committed files on a new build machine: setup +9.6 ps and hold +0.4 ps). The top is placed and has its clock tree; the table in beats, the chain-hop repeaters and a fix of the repeaters' strip took its global-route overflow from 31,203 to 387 units after placement and 437 after the clock tree, which is still not zero. Its setup misses by 89.8 ps and its hold by 107.8 ps after the clock tree (`top_cts_6`), limited by a clock trunk whose insertion of about 830 ps is mostly unshared between the two ends of a path. Its detailed route was started with that overflow and left 24,744 violations after its first iteration; it did not finish, so the top's routed database, GDS and full `signoff run` are the open items of the first full pass (`runs/top_route.rst`).

![routed tile](runs/tile_route_4.png)

The routed tile with the table in beats (run `tile_route_4`, before the ECO, which added 12 buffers and changed the flavour of 19 cells): the scripted symbol-pipeline registers in their columns and the statistics chain registers along the east edge are drawn in red.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 903.3 ps, 30 ps setup uncertainty, 5% OCV | tile: +9.6 ps at sign-off after the ECO and threshold swaps; top placed with the tile's views: WNS -50.3 ps (ideal clocks), -19.3 ps with the eastern distribution registers halfway along the trip (trial, adopted at b4acc58); after the clock trunk -89.8 ps (flow report, estimated parasitics), and -125.9 ps with TNS -11.9 ns (against -28.4 ns) with the distribution registers halfway and taps of 120 um, both adopted | `tile_signoff_10` (tile built at 1a2d2cb), `top_place_16`, `top_place_17`, `top_cts_6` (1a2d2cb), `top_cts_8` (trial) |
| hold, SS and FF | met, 8 ps uncertainty | tile: +0.4 ps at sign-off; top after the clock trunk: -107.8 ps at FF, inside the hub and on the APB registers' scan inputs, where the hold uncertainty of `pclk` is 200 ps | `tile_signoff_10`, `top_cts_6` |
| throughput | 48 symbols a cycle | 48 | bench `workload`, 6946499 |
| sample-to-LLR latency | at most 24 cycles | 19 | bench `workload`, 6946499 |
| bin update loop | within two cycles | two-cycle loop, all bins on one edge | specification; bench |
| SLVT share | at most 32% at each level | tile 28.0% of 53,667 cells (final, flow report); top 18.6% of 85,153 cells after the clock tree (flow report) | `tile_route_5`, `top_cts_6` |
| tile starting utilization | 58% | 58.1% (66.9% routed, flow report) | `tile_route_5` |
| channels between tiles | at most 12 um | 4.32 um in the southern leg, 8.64 um in the eastern leg | `top_place_15` |
| strips | at most 20 um | 19.44, 19.87, 19.87 um | `top_place_15` |
| static IR drop | 3% (0.5% tile, 2.5% top) | tile: the `ir` check passes (`tile_signoff_10`; 0.274% and 0.264% in `tile_signoff_3`); top not run | `tile_signoff_10` |
| skew at port registers | within 5% or 30 ps (ASAP7) | tile 26.4 ps SS, 25.0 ps TT, 25.6 ps FF; insertion 221.7 ps at SS (mean); top not routed | `tile_route_5` (`flow/clock_report.tcl` on `9_swap`) |
| layers | tile M1-M5; top M1-M7; M8-M9 power | tile routed on M2-M5, 0 router violations; top not routed | `tile_route_5` |
| top global-route overflow | none before detailed routing | 387 units after placement, 437 after the clock tree (604 in the trial with the distribution registers moved; 3,602 with the hop repeaters in the wrong strip, 31,203 before the beats and the hop repeaters) | `top_route_global_13`, `top_route_4`, `top_place_17`, `top_route_global_11`, `top_route_global_8` |
| cells (estimates) | tile about 27,000; top about 18,000 | tile 45,002 (CANDIDATES = 3); top 55,706 | synthesis, 75338d3 |
| tile power at TT | | 23.44 mW on the bench's workload | `tile_signoff_10` |
| sign-off | SIGNOFF PASS at tile and top | tile: SIGNOFF PASS, 26 checks pass; top: not run | `tile_signoff_10` |

## What is closed and what is open

RTL freeze is declared at commit 6946499. Later RTL changes need a reason from a report, a review or a failing test. Two have been made since: the tile's four clamp flags are declared as a packed vector (commit 7938a78), because the `rtl` check paired them by name with the RTL's words in reverse order (`runs/tile_rebuild.rst`); and the table is sent to the tiles in three beats of 160 bits (commit 75338d3), because the top's global route overflowed beside the tiles' south pins, where the 481-wire table bus ran (`runs/top_congestion.rst`). The beats keep both table copies at their edges, so the function at the ports is unchanged and the bench's cases were not regenerated.

Closed: the specification and interface description; the bit-exact, cycle-exact reference model and its twelve bench cases; the full-size RTL; `signoff run --only lock,design,bench,coverage,mutants` at both levels; the four-state reset simulation (15 of 15); the tile from synthesis to GDS with its LEF and Liberty views (one corner a session), its scripted register columns at their slots after routing, its targeted ECO and its threshold swaps; the tile's full sign-off (SIGNOFF PASS, `tile_signoff_10` on the rebuilt tile, `tile_signoff_9` before it, and `tile_signoff_3` before the beats); the top's placement with the tile's views within 5% of the period under ideal clocks; the side strips' global-route overflow (79 units left of 29,579, `runs/top_congestion.rst`); the top's scan chains (16 chains through the tiles' 48, with lockup latches) and the scan shift simulation of both levels on placed databases.

Open, each with its figure in `signoff/pending`:

- the tile's own build, which still places the table's staging flip-flops far from its pins and builds a weak scan-enable tree; the ECO after routing mends both (`runs/tile_beats.rst`). The rebuilt tile's hold margin at sign-off is 0.4 ps, 6 ps less than the build before it, and flat timing at the top may find it short;
- the top's global-route overflow (387 units on `top_place_16`, `top_route_global_13`, spread over the west strip, the tiles and the hub; 437 after the clock tree), and the top's detailed routing, GDS, full sign-off, IR drop and flat timing;
- the top's timing: on the placement's global-route parasitics the samples' first trip misses by 194.6 ps and the trips from the hub to the tiles by 167.3 ps (`top_route_global_13`; the first trip is balanced in the flow since b4acc58), and after the clock trunk setup is -89.8 ps and hold -107.8 ps (`top_cts_6`). The trunk brings the taps' mean leaf arrivals within 20 ps, but its insertion of about 830 ps at SS is mostly clock that the two ends of a path do not share, on which the 5% derates act: the worst path, inside the hub's first divider, is clocked through separate chains of 27 and 22 pad stages (`runs/top_route.rst`, `runs/top_clock.rst`);
- the scan shift simulation on the top's final database (it passed on the tile's final one, `tile_route_3`, and on the placed top `top_place_11`: 16 chains of 3,052 to 3,053 flip-flops, 6,107 random bits through each);
- the sizes: the tile and the top are both well above their estimates;
- four mutants whose effect cannot reach a port (`runs/mutants.rst`).

## Running it

The test command is `bash .ci/run`. It installs what it needs and runs `make ci` (`tests/ci.sh`): the model's self-test, the four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile's flow through placement with the slot check and `signoff run --early`, the top's synthesis and floorplan with `signoff run --early`, and the floorplan and scan check. It ends with a line `ci: N passed, N failed`. On commit 852d5db, from a fresh clone with an empty HOME, it gave `ci: 9 passed, 0 failed` in about 20 minutes on a machine busy with the top's routing (about 17 minutes on an idle machine at e2f982b).

`make signoff` builds both levels to GDS and runs `flow/signoff.sh`: `signoff run` in full at the tile and then the top, the scan shift simulation (`tests/scan_shift/run.sh`), the reset simulation, flat timing across the hierarchy (`flow/flat_timing.tcl`, each mode at SS and FF), and the scripts of `tests/targets` for the SLVT share, the starting utilization, the bench's latency and throughput and the skew at port registers. Only SIGNOFF PASS counts as signed off. Other targets: `make tile-final`, `make tile-views`, `make tile-eco-route`, `make tile-swap`, `make top-place`, `make top-cts`, `make top-global-route`, `make top-route`, `make top-final`, `make scan-shift`, `make bench`, `make cases` (regenerates `tests/cases` from the model), `make reset-sim`. Each stage keeps its database under `build/`, and reruns when the content of its inputs changes.

Tools that the project needs, as installed on the build machine: `signoff` (the sign-off command, which judges the design and is the only measure of sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Where things are

| path | content |
|---|---|
| `doc/` | specification, interface, design review, integration notes, verification |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | bench cases, the reset simulation, the scan shift simulation, the target scripts, the CI script |
| `flow/` | Yosys and OpenROAD stage scripts, constraints by level and mode, checks, the sign-off runner |
| `signoff/`, `designs/` | the `signoff` configuration of each level, the locked limits and the pending list |
| `runs/` | the table of runs, their records and pictures |
