# Ekibastuz-LLR

Ekibastuz-LLR is the PAM4 soft-decision slicer and LLR generator of one receive lane at 53.125 GBd. It slices 48 symbols in every cycle of a 1.107 GHz core clock against four speculative threshold sets (a one-tap DFE folded into the slicer), resolves the DFE branch across the lane, and gives two 5-bit max-log LLRs and a Gray-coded decision for each symbol. A noise model of 16 bins (previous level by current level) adapts each bin's mean and variance from the decided symbols, and derives the thresholds, inverse variances and LLR factor from them. It is built in ASAP7 as twelve copies of one hardened tile (`llr_tile`) under a top partition (`llr_top`) on an L-shaped outline.

The design is **not signed off** as a whole. The tile signs off: on its final database, rebuilt from the committed files on a new build machine, `signoff run` gives SIGNOFF PASS with 26 checks passed (`tile_signoff_13`: setup +9.6 ps, hold +0.4 ps). The top was rebuilt by `make` at commit 7e7b6de, with the APB read data taken from a register and the foot of the west strip beside tile 8 kept free of the hub's cells. Its global route leaves 100 units of overflow, none at tile 8's corner, where 261 of 530 stood before, and the detailed router ends with no violations (`top_route_16`, `top_route_17`). Routed setup is -229.8 ps at SS on the trips between the clock trunk's two legs. After the ECO stage the final top stands at setup -123.8 ps (the hub's first divider) and hold -82.9 ps at FF, with 321 router violations (`top_eco_3`). The sign-off command's `equiv` check on it fails on five APB outputs, because the ECO's buffers on output ports close a loop in the netlist; the same loops stop the top's scan shift simulation. That fault of the ECO script is open (`top_signoff_5`, `runs/top_v9.rst`). The last full sign-off run of the top (`top_signoff_3`, SIGNOFF FAIL, 16 checks passed) was made on an older build; its misses and those of the partial runs since are listed below and in `signoff/pending`, each with its run.

![routed tile](runs/tile_route_4.png)

The routed tile with the table in beats (run `tile_route_4`, before the ECO, which added 12 buffers and changed the flavour of 19 cells): the scripted symbol-pipeline registers in their columns and the statistics chain registers along the east edge are drawn in red.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 903.3 ps, 30 ps setup uncertainty, 5% OCV | tile: +10.1 ps at sign-off (`tile_signoff_12`; +9.6 ps in `tile_signoff_10`); top, rebuilt chain at 6506556: -35.8 ps placed, -105.8 ps after the clock tree, -201.7 ps on the global route, -213.5 ps routed (`top_place_25`, `top_cts_14`, `top_route_12`, `top_route_13`), -168.9 ps after the ECO's tap pads before its re-route (`top_eco_2`); with the table load split (44907b1): -84.6 ps after the clock tree (`top_cts_15`); the chain before, at 134ab18: -39.5 ps placed (ideal clocks), -72.2 ps after the clock tree (estimated parasitics), -307.1 ps on the global route's parasitics, -333.9 ps routed (extracted parasitics, flow report), not repaired after the tree; the routed top of the former padded spine: -342.3 ps at sign-off, -589.0 ps flat across the hierarchy | `tile_signoff_10` (tile built at 1a2d2cb), `top_place_20`, `top_cts_13`, `top_route_9`, `top_route_10` (134ab18), `top_signoff_2`, flat timing on `top_route_6` |
| hold, SS and FF | met, 8 ps uncertainty | top rebuilt: -89.6 ps routed, +0.7 ps after the ECO, -2.2 ps at FF on the final database (`top_route_13`, `top_eco_2`); tile: +0.4 ps at sign-off; top, make-built chain: -53.8 ps at FF after the clock tree, on the APB outputs, with the APB registers' scan inputs padded; -86.8 ps routed, from `sample_valid` to the input valid registers; the routed top of the padded spine: -115.5 ps at FF at sign-off, -30.0 ps through the tiles' pins in flat timing | `tile_signoff_10`, `top_cts_13`, `top_route_10`, `top_signoff_2` |
| throughput | 48 symbols a cycle | 48 | bench `workload`, 6946499 |
| sample-to-LLR latency | at most 24 cycles | 19 | bench `workload`, 6946499 |
| bin update loop | within two cycles | two-cycle loop, all bins on one edge | specification; bench |
| SLVT share | at most 32% at each level | tile 28.1% of 53,668 cells (`tile_route_6`, flow report); 28.0% of 53,667 cells; top 17.2% of 86,712 cells (final databases, `tests/targets/vt_share.tcl`) | `tile_route_5`, `top_route_10` |
| tile starting utilization | 58% | 58.1% (66.9% routed, flow report) | `tile_route_5` |
| channels between tiles | at most 12 um | 4.32 um in the southern leg, 8.64 um in the eastern leg | `top_place_15` |
| strips | at most 20 um | 19.44, 19.87, 19.87 um | `top_place_15` |
| static IR drop | 3% (0.5% tile, 2.5% top) | tile: the `ir` check passes (`tile_signoff_10`; 0.274% and 0.264% in `tile_signoff_3`); top: 3.66% on VDD and 4.63% on VSS with the former grid, worst in the top's own cells (4.40% and 6.30% at the tiles on the padded spine's top); the grid is resized from a scratch estimate (14.1 and 9.9 mV at the tiles, about 2.3% on VDD once scaled to the check, `runs/top_power_grid.rst`), not yet built or checked | `tile_signoff_10`, `top_signoff_3`, `top_signoff_2`, `top_grid_f` |
| skew at port registers | within 5% or 30 ps (ASAP7) | top rebuilt, after the ECO: 198.2 ps SS, 141.8 ps TT, 121.6 ps FF, insertion 964.8 ps at SS (mean) (`top_eco_2`); tile 26.4 ps SS, 25.0 ps TT, 25.6 ps FF; insertion 221.7 ps at SS (mean); top, make-built chain routed: 315.7 ps SS, 245.4 ps TT, 202.2 ps FF, insertion 910.8 ps at SS (mean), port registers up to 181.8 ps off the mean; `pclk` 68.4 ps at SS; the sign-off check's port skew of clk 116.6 ps at SS against 45.2 ps | `tile_route_5`, `top_route_10`, `top_signoff_3` (`flow/clock_report.tcl`, `tests/targets/clock_targets.tcl`) |
| layers | tile M1-M5; top M1-M7; M8-M9 power | tile routed on M2-M5, 0 router violations (`tile_route_6`); top routed on M2-M7, 34 router violations after 16 iterations, all at tile 8's south-west corner (`top_route_13`); before, 60 router violations after 9 iterations, 58 of them at tile 8's south-west corner | `tile_route_5`, `top_route_10` |
| top global-route overflow | none before detailed routing | 530 units on the rebuilt chain, 261 of them at tile 8's south-west corner (`top_route_12`); 243 at placement with the stand-in abstract (`top_route_global_17`); before: 517 units on the make-built chain with the eastern chain segment's buffers at the strip's foot (219 in the west strip); 1,028 before them; 397 at placement (387 before the distribution registers moved, 3,602 with the hop repeaters in the wrong strip, 31,203 before the beats and the hop repeaters) | `top_route_9`, `top_route_7`, `top_route_global_14`, `top_route_global_13`, `top_route_global_11`, `top_route_global_8` |
| cells (estimates) | tile about 27,000; top about 18,000 | tile 45,002 (CANDIDATES = 3); top 55,706 | synthesis, 75338d3 |
| tile power at TT | | 23.44 mW on the bench's workload | `tile_signoff_10` |
| sign-off | SIGNOFF PASS at tile and top | tile: SIGNOFF PASS, 26 checks pass (`tile_signoff_12` on the rebuilt tile, and before it `tile_signoff_11`); top: SIGNOFF FAIL, 16 checks pass, see the open items | `tile_signoff_11`, `top_signoff_3` |

## What is closed and what is open

RTL freeze is declared at commit 6946499. Later RTL changes need a reason from a report, a review or a failing test. Five have been made since: the tile's four clamp flags are declared as a packed vector (commit 7938a78), because the `rtl` check paired them by name with the RTL's words in reverse order (`runs/tile_rebuild.rst`); and the table is sent to the tiles in three beats of 160 bits (commit 75338d3), because the top's global route overflowed beside the tiles' south pins, where the 481-wire table bus ran (`runs/top_congestion.rst`). The hub gives each tile an entry valid register of its own (commit 8f884b9), because the single register's buffer tree through all twelve tiles was the routed top's worst setup path (`runs/top_eco.rst`); function and latency are unchanged. For the same reason the hub gives each tile a table load register of its own, and the core control one more (commit 44907b1): with the entry valid split, the single load register's tree was the worst path on the next global route (`top_route_12`, -201.7 ps to tile 0). The beats keep both table copies at their edges, so the function at the ports is unchanged and the bench's cases were not regenerated. The APB read data is taken into a register in the cycle before the read completes, because the combinational read path from `apb_paddr` to `apb_prdata` missed the APB budgets by 285.0 ps at sign-off (`top_signoff_4`). A status or snapshot bit is now returned as it stood at the end of the setup phase, so the model and the bench's cases changed with it.

Closed: the specification and interface description; the bit-exact, cycle-exact reference model and its twelve bench cases; the full-size RTL; `signoff run --only lock,design,bench,coverage,mutants` at both levels; the four-state reset simulation (15 of 15); the tile from synthesis to GDS with its LEF and Liberty views (one corner a session), its scripted register columns at their slots after routing, its targeted ECO and its threshold swaps; the tile's full sign-off (SIGNOFF PASS, `tile_signoff_10` on the rebuilt tile, `tile_signoff_9` before it, and `tile_signoff_3` before the beats); the top's placement within 5% of the period under ideal clocks (-1.5 ps, `top_place_19`); the side strips' global-route overflow (79 units left of 29,579, `runs/top_congestion.rst`); the top's scan chains (16 chains through the tiles' 48, with lockup latches) and the scan shift simulation of both levels on their final databases (16 chains of 3,202 to 3,203 flip-flops at the top, 6,407 random bits through each, `top_route_6`); the first pass of the top to a GDS and a full `signoff run` (`top_signoff_2`), and flat timing across the hierarchy on it; the bench's latency (19 cycles) and throughput (48 symbols a cycle) at the top's sign-off run (`tests/targets/bench_figures.tcl`).

The first pass found and mended five faults of the flow that only a routed top shows (`runs/top_route.rst`): the clock trunk gave nets the names of their buffers, so the netlist did not read; the `clk` port's net had another name, which the netlist writer leaves unassigned, so the whole tree was undriven in the netlist; the chain-hop repeaters' supplies were not connected; the GDS stream read the tile's LEF from a wrong relative path, so the mirrored tiles 8 and 10 were one width off; and a failing KLayout script ended with status 0. The crossings check failed on APB registers that end a scan chain and drive `scan_out`, which the configuration now lists as scheme other, since `scan_out` is undefined outside shift mode (`signoff run --only crossings`: 9 of 9 on the same top).

Open, each with its figure in `signoff/pending`:

- the top's global-route overflow, 100 units on the build at 7e7b6de (`top_route_16`), in the south strip between tile 7 and the hub, beside the clock entry and in the channel between tiles 9 and 10, against none; the detailed router resolved it with no violations (`top_route_17`). Cutting the rows at the foot of the west strip beside tile 8 took that strip's overflow from 331 units to none (`runs/top_v9.rst`);
- the top's timing: routed setup -229.8 ps (TNS -44.4 ns) on the trips between the trunk's two legs, whose western taps arrive late once routed, and hold -82.5 ps at FF (`top_route_17`); the ECO stage pads the taps again from the extracted arrivals and swaps thresholds (-134.3 ps before its re-route, `top_eco_3`), and its re-route of the opened nets takes the whole die. The hub's first divider, whose 16 by 22 bit product runs in one cycle, is a path of about 830 ps of logic at SS (-144.5 ps on the global route, `top_route_16`), and the hub's trips to tile 0 run the whole southern leg in one cycle (`runs/top_v9.rst`, `runs/top_eco.rst`);
- skew at the top's port registers, 315.7 ps at SS against 30 ps on the make-built chain: the equal-length tree brings the taps' mean arrivals within 20 ps, but the registers below the taps and behind the clock gates spread from 699 to 1,048 ps (`top_route_10`);
- the top's static IR drop, 3.66% and 4.63% against 2.5% with the former grid on the make-built top (`top_signoff_3`), worst in the top's own cells; the grid is resized from a scratch estimate and awaits a build and the `ir` check (`runs/top_power_grid.rst`);
- the routed top of the padded spine's other misses at sign-off (`top_signoff_2`): 31 DRC violations and 16 LVS shorts at the same corner of tile 8, 67 pins over the slew limit (worst a clone of a clock tap buffer, which setup repair no longer makes), 10 ports that meet logic with no buffer (12 on the make-built top), and the early LEF of the tile in that database; the unbounded scan links into the APB registers are now bounded, and `constrained` passes on them (`top_signoff_3`);
- 28 registers that synthesis moved across the derivation's constant mantissa table, which the `rtl` check does not match (`[[retimed]]` lists them);
- `equiv` on the final top: five APB outputs that the ECO buffered form loops in the netlist (`top_signoff_5`); the tiles' 48 scan inputs are now held at 0 under `[[inserted]]`, which `equiv` accepts, and `rtl` has not been run with that entry (a `tool:` row until it is);
- the top's scan shift simulation, which stops at the same loops; the tile's chains pass;
- the ECO's hold repair, whose guard on nets that miss setup kept 11,512 nets out of it and left hold -82.9 ps at FF (`top_eco_3`);
- the tile's own build, which still places the table's staging flip-flops far from its pins and builds a weak scan-enable tree; the ECO after routing mends both (`runs/tile_beats.rst`);
- the sizes: the tile and the top are both well above their estimates;
- four mutants whose effect cannot reach a port (`runs/mutants.rst`).

## Running it

The test command is `bash .ci/run`. It installs what it needs and runs `make ci` (`tests/ci.sh`): the model's self-test, the four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile's flow through placement with the slot check and `signoff run --early`, the top's synthesis and floorplan with `signoff run --early`, and the floorplan and scan check. It ends with a line `ci: N passed, N failed`. On commit 4791e3d, from a fresh clone with an empty HOME, it gave `ci: 9 passed, 0 failed` in about 15 minutes on a machine busy with the top's sign-off (about 17 minutes on an idle machine at e2f982b).

`make signoff` builds both levels to GDS and runs `flow/signoff.sh`: `signoff run` in full at the tile and then the top, the scan shift simulation (`tests/scan_shift/run.sh`), the reset simulation, flat timing across the hierarchy (`flow/flat_timing.tcl`, each mode at SS and FF), and the scripts of `tests/targets` for the SLVT share, the starting utilization, the bench's latency and throughput and the skew at port registers. Only SIGNOFF PASS counts as signed off. The top's stages ran through `make` from placement to the final database and GDS at commit 134ab18 (`top_place_20` to `top_route_10`, with the former power grid); with the resized grid committed since, `make` rebuilds the top from its floorplan. The top's final database of `top_signoff_2` was built by running the stages' scripts directly (`runs/top_route.rst`). Other targets: `make tile-final`, `make tile-views`, `make tile-eco-route`, `make tile-swap`, `make top-place`, `make top-cts`, `make top-global-route`, `make top-route`, `make top-final`, `make scan-shift`, `make bench`, `make cases` (regenerates `tests/cases` from the model), `make reset-sim`. Each stage keeps its database under `build/`, and reruns when the content of its inputs changes.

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
