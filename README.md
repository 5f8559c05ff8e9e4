# Ekibastuz-LLR

Ekibastuz-LLR is the PAM4 soft-decision slicer and LLR generator of one receive lane at 53.125 GBd. It slices 48 symbols in every cycle of a 1.107 GHz core clock against four speculative threshold sets (a one-tap DFE folded into the slicer), resolves the DFE branch across the lane, and gives two 5-bit max-log LLRs and a Gray-coded decision for each symbol. A noise model of 16 bins (previous level by current level) adapts each bin's mean and variance from the decided symbols, and derives the thresholds, inverse variances and LLR factor from them. It is built in ASAP7 as twelve copies of one hardened tile (`llr_tile`) under a top partition (`llr_top`) on an L-shaped outline.

The design is **not signed off** as a whole. The tile signs off: rebuilt from the committed files on a new build machine, `signoff run` gives SIGNOFF PASS with 26 checks passed (`tile_signoff_14`: setup +10.3 ps, hold +1.3 ps, drop 0.305%). The top was built again by `make top-final` at commit feafd2c from its floorplan to a final database with no router violation (`top_eco_7`, `runs/top_v13.rst`), with an M7 strap at each row end that lay more than half a pitch past its last strap of a net, and ECO repairs that judge the stage's new nets on estimates. On that database the top's static drop passes: 2.031% on VDD and 1.985% on VSS against 2.5%, from source points under the bumps of the stated bump plan (`signoff/llr_top.power.toml`, held to it by the floorplan check), at 356.3 mW with each tile at its own run's 23.44 mW (`top_signoff_13`). Sign-off's routing, lvs and drc (on the deck's 1,172 sampled windows) pass, the scan shift simulation passes through every chain of both levels, and the SLVT share is 15.6%. Open at the top: setup, -147.8 ps at SS (the broadcast's table load trip into tile 0), hold -3.5 ps at FF on 12 input paths from `sample_valid`, port-register skew (`clk` 191.3 ps at SS against 30 ps), 142 units of global-route overflow before the detailed route, one lockup latch's clock slew (79.1 ps at TT) and 5 signal slews. Earlier builds' figures are in their run records (`runs/top_v11.rst`, `runs/top_v12.rst`).

![routed tile](runs/tile_route_4.png)

The routed tile with the table in beats (run `tile_route_4`, before the ECO, which added 12 buffers and changed the flavour of 19 cells): the scripted symbol-pipeline registers in their columns and the statistics chain registers along the east edge are drawn in red.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 903.3 ps, 30 ps setup uncertainty, 5% OCV | tile: +10.3 ps at sign-off; top: -1.0 ps placed (ideal clocks), -95.1 ps after the clock tree, -168.9 ps on the global route, -250.7 ps routed, -147.8 ps on the final database (the broadcast's table load trip into tile 0), the same at sign-off | `tile_signoff_14`; `top_place_36`, `top_cts_26`, `top_route_26`, `top_route_27`, `top_eco_7`, `top_signoff_13` (feafd2c) |
| hold, SS and FF | met, 8 ps uncertainty | tile: +1.3 ps; top: +8.2 ps after the clock tree, -19.1 ps on the global route, -70.3 ps routed, +5.2 ps at FF on the final database (stage report), **-3.5 ps at FF at sign-off** on 12 paths from `sample_valid` to the input valid registers | `tile_signoff_14`; `top_cts_26`, `top_route_26`, `top_route_27`, `top_eco_7`, `top_signoff_13` |
| throughput | 48 symbols a cycle | 48 | bench `workload`, `tile_signoff_14`, `top_signoff_6` |
| sample-to-LLR latency | at most 24 cycles | 19 | bench `workload`, `top_signoff_6` |
| bin update loop | within two cycles | two-cycle loop, all bins on one edge | specification; bench |
| SLVT share | at most 32% at each level | tile 28.1% of 53,669 cells; top 15.6% of 87,644 cells | `tests/targets/vt_share.tcl` on the final databases of `tile_route_8` and `top_eco_7` |
| tile starting utilization | 58% | 58.1% (66.9% routed, flow report) | `tile_route_5` |
| channels between tiles | at most 12 um | 4.32 um in the southern leg, 8.64 um in the eastern leg | `top_place_15` |
| strips | at most 20 um | 19.44, 19.87, 19.87 um | `top_place_15` |
| static IR drop | 3% (0.5% tile, 2.5% top) | grid: M1 and M2 rails, M6 straps of 0.576 um every 5.4 um over the tiles, M7 straps of 0.288 um every 10.8 um and one more at each row end that lies over 5.4 um past its last strap of a net (six), M8 and M9 straps of 2.0 um, one VDD and one VSS strap every 6.25 um; sources under 16 um bumps on a 50 um grid for each rail, VSS offset by half a pitch in x and y. Tile 0.305% on VDD, 0.295% on VSS; top 2.031% on VDD and 1.985% on VSS, both at `u_tile_11` (passes) | `tile_signoff_14`; `top_signoff_13` (`runs/top_v13.rst`) |
| skew at port registers | within 5% or 30 ps (ASAP7) | tile 25.9 ps SS, 25.2 ps TT, 25.8 ps FF; top `clk` 191.3 ps SS, 146.0 ps TT, 125.4 ps FF, insertion 1,022.2 ps at SS (mean); `pclk` 59.6, 46.8, 40.0 ps | `tests/targets/clock_targets.tcl` on the final databases of `tile_route_8` and `top_eco_7` |
| layers | tile M1-M5; top M1-M7; M8-M9 power | tile routed on M2-M5 with no violations; top routed on M2-M7 with no violations after the detailed route and after the ECO's full re-route; sign-off's routing check passes on the final top (no marker, open or short), and its drc check finds no judged marker on the deck's 1,172 sampled windows of 5,858 | `tile_signoff_14`; `top_route_27`, `top_eco_7`, `top_signoff_13`, `top_signoff_14` |
| top global-route overflow | none before detailed routing | 142 units (M2 54, M4 47, M6 38, one each on M3, M5 and M7); the detailed route was started with them | `top_route_26` |
| cells (estimates) | tile about 27,000; top about 18,000 | tile 45,002 (CANDIDATES = 3); top 56,158 at sign-off's synthesis count (56,361 in the next build) | synthesis, `top_signoff_6` |
| power at TT | | tile 23.44 mW on the bench's workload; top 356.3 mW with its twelve tiles on the final database | `tile_signoff_14`, `top_signoff_13` |
| sign-off | SIGNOFF PASS at tile and top | tile: SIGNOFF PASS, 26 checks (also on its GDS streamed again, `tile_signoff_15`); top: not signed off; of the checks run on this build (all but bench, coverage and mutants, which CI runs on the same RTL), slack, clocks and electrical are open; ir and drc failed only on their former pending rows, which are removed; goals for want of the bench's figures in that run; the rest pass | `tile_signoff_14`, `top_signoff_13`, `top_signoff_14` |

## What is closed and what is open

RTL freeze is declared at commit 6946499. Later RTL changes need a reason from a report, a review or a failing test. Eight have been made since: the tile's four clamp flags are declared as a packed vector (commit 7938a78), because the `rtl` check paired them by name with the RTL's words in reverse order (`runs/tile_rebuild.rst`); and the table is sent to the tiles in three beats of 160 bits (commit 75338d3), because the top's global route overflowed beside the tiles' south pins, where the 481-wire table bus ran (`runs/top_congestion.rst`). The hub gives each tile an entry valid register of its own (commit 8f884b9), because the single register's buffer tree through all twelve tiles was the routed top's worst setup path (`runs/top_eco.rst`); function and latency are unchanged. For the same reason the hub gives each tile a table load register of its own, and the core control one more (commit 44907b1): with the entry valid split, the single load register's tree was the worst path on the next global route (`top_route_12`, -201.7 ps to tile 0). The beats keep both table copies at their edges, so the function at the ports is unchanged and the bench's cases were not regenerated. The APB read data is taken into a register in the cycle before the read completes, because the combinational read path from `apb_paddr` to `apb_prdata` missed the APB budgets by 285.0 ps at sign-off (`top_signoff_4`). A status or snapshot bit is now returned as it stood at the end of the setup phase, so the model and the bench's cases changed with it. The APB decode of address, direction and write data is taken into registers at the end of the setup phase (commit a4ab648), because the combinational path from `apb_paddr` to `apb_pslverr` missed the output budget (-82.3 ps in `top_signoff_5`, -145.8 ps in `top_signoff_6`) and kept its hold miss out of the repair's reach; the port behaviour is unchanged for stimulus that follows the APB protocol, so the model and the cases were not changed. The derivation's mantissa index register is held inverted (commit 42596dc), because synthesis otherwise merged it into a ROM read port and rebuilt it behind the table, where the `rtl` check found 28 registers that it could not match (`top_signoff_2`); the function is unchanged. The hub's dividers hold the reciprocal as its nine radix-4 Booth digits, looked up with the count (commit 0092ba2), because the routed top's worst setup path ran from the reciprocal register through the digits' encoding into the 22 by 16 bit product (-123.5 ps in `top_signoff_6`); the products are the same, so the model and the cases were not changed, and the bench, coverage and mutants pass on it.

Closed: the specification and interface description; the bit-exact, cycle-exact reference model and its twelve bench cases; the full-size RTL; `signoff run --only lock,design,bench,coverage,mutants` at both levels; the four-state reset simulation (15 of 15); the tile from synthesis to GDS with its LEF and Liberty views (one corner a session), its scripted register columns at their slots after routing, its targeted ECO and its threshold swaps; the tile's full sign-off (SIGNOFF PASS, `tile_signoff_10` on the rebuilt tile, `tile_signoff_9` before it, and `tile_signoff_3` before the beats); the top's placement within 5% of the period under ideal clocks (-1.5 ps, `top_place_19`); the side strips' global-route overflow (79 units left of 29,579, `runs/top_congestion.rst`); the top's scan chains (16 chains through the tiles' 48, with lockup latches) and the scan shift simulation of both levels on their final databases (16 chains of 3,205 to 3,206 flip-flops at the top, 6,413 random bits through each, `top_eco_4`); on the final top of `top_eco_4`, `equiv`, `rtl` and `lvs` (`top_signoff_6`, `top_signoff_7`); the first pass of the top to a GDS and a full `signoff run` (`top_signoff_2`), and flat timing across the hierarchy on it; the bench's latency (19 cycles) and throughput (48 symbols a cycle) at the top's sign-off run (`tests/targets/bench_figures.tcl`).

The first pass found and mended five faults of the flow that only a routed top shows (`runs/top_route.rst`): the clock trunk gave nets the names of their buffers, so the netlist did not read; the `clk` port's net had another name, which the netlist writer leaves unassigned, so the whole tree was undriven in the netlist; the chain-hop repeaters' supplies were not connected; the GDS stream read the tile's LEF from a wrong relative path, so the mirrored tiles 8 and 10 were one width off; and a failing KLayout script ended with status 0. The crossings check failed on APB registers that end a scan chain and drive `scan_out`, which the configuration now lists as scheme other, since `scan_out` is undefined outside shift mode (`signoff run --only crossings`: 9 of 9 on the same top).

Open, each with its figure in `signoff/pending`:

- the top's setup, -147.8 ps at SS on the final database of `top_eco_7` (the broadcast's table load trip into tile 0), and -185.2 ps on the same trip in flat timing across the hierarchy (hold there +5.8 ps at SS and +5.2 ps at FF; shift mode not run); the former build reached -89.4 ps, so this layout lost setup in its detailed route (-250.7 ps against -171.9 ps);
- the top's hold at sign-off, -3.5 ps at FF on 12 paths from `sample_valid` to the input valid registers (`top_signoff_13`), where the stage report had +5.2 ps;
- the top's global-route overflow, 142 units before the detailed route (`top_route_26`), against the rule of none;
- skew at the top's port registers in the project's own measure, `clk` 191.3 ps and `pclk` 59.6 ps at SS against 30 ps, while the command's port-skew items pass (`top_signoff_13`);
- 5 signal pins over the slew limit at SS (worst 402.7 ps, ends of long nets in the strips), and one lockup latch's clock pin at 79.1 ps of slew at TT, made worse by the clock-tree stage's halfway buffer, which the move off the tiles put 110 um from it (`top_signoff_13`);
- the tile's own build, which still places the table's staging flip-flops far from its pins and builds a weak scan-enable tree; the ECO after routing mends both (`runs/tile_beats.rst`);
- the sizes: the tile and the top are both well above their estimates;
- four mutants whose effect cannot reach a port (`runs/mutants.rst`), and the reset term of the new APB decode enable, which no bench case reaches.

## Running it

The test command is `bash .ci/run`. It installs what it needs and runs `make ci` (`tests/ci.sh`): the model's self-test, the four-state reset simulation, the bench's twelve runs on tiles with four candidate levels (`tests/four_candidates/run.sh`, since the sign-off checks elaborate only the built setting of three), `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile's flow through placement with the slot check and `signoff run --early`, the top's synthesis and floorplan with `signoff run --early`, and the floorplan and scan check. It ends with a line `ci: N passed, N failed`. On commit a48ff06, from a fresh clone with an empty HOME, it gave `ci: 10 passed, 0 failed` in about 11 minutes; before the four-candidate step it gave `ci: 9 passed, 0 failed` on c5d5879 and 2486e56. A run of 299785e beside the top's sign-off and two flow stages failed once in the command's mutant runner (`Text file busy` when it started a bench script) and passed on the next run; that fault was not seen again.

`make signoff` builds both levels to GDS and runs `flow/signoff.sh`: `signoff run` in full at the tile and then the top, the scan shift simulation (`tests/scan_shift/run.sh`), the reset simulation, flat timing across the hierarchy (`flow/flat_timing.tcl`, each mode at SS and FF), and the scripts of `tests/targets` for the SLVT share, the starting utilization, the bench's latency and throughput and the skew at port registers. Only SIGNOFF PASS counts as signed off. The present top was built by `make top-final` at commit feafd2c from its floorplan to its final database and GDS, on the synthesis of 2486e56 and the tile of `tile_signoff_15`. The whole `make signoff` has not been run in one go on this build: the command ran at the tile in full (`tile_signoff_15`) and at the top on every check but bench, coverage and mutants (`top_signoff_13`, `top_signoff_14`), and the project's own checks were run one at a time on the same databases (`runs/top_v13.rst`; flat timing in func mode only). Other targets: `make tile-final`, `make tile-views`, `make tile-eco-route`, `make tile-swap`, `make top-place`, `make top-cts`, `make top-global-route`, `make top-route`, `make top-final`, `make scan-shift`, `make bench`, `make cases` (regenerates `tests/cases` from the model), `make reset-sim`, `make four-candidates`. Each stage keeps its database under `build/`, and reruns when the content of its inputs changes.

Tools that the project needs, as installed on the build machine: `signoff` (the sign-off command, which judges the design and is the only measure of sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Where things are

| path | content |
|---|---|
| `doc/` | specification, interface, design review, integration notes, verification |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | bench cases, the reset simulation, the four-candidate bench runs, the scan shift simulation, the target scripts, the CI script |
| `flow/` | Yosys and OpenROAD stage scripts, constraints by level and mode, checks, the sign-off runner |
| `signoff/`, `designs/` | the `signoff` configuration of each level, the locked limits and the pending list |
| `runs/` | the table of runs, their records and pictures |
