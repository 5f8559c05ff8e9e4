# Ekibastuz-LLR

Ekibastuz-LLR is the PAM4 soft-decision slicer and LLR generator of one receive lane at 53.125 GBd. It slices 48 symbols in every cycle of a 1.107 GHz core clock against four speculative threshold sets (a one-tap DFE folded into the slicer), resolves the DFE branch across the lane, and gives two 5-bit max-log LLRs and a Gray-coded decision for each symbol. A noise model of 16 bins (previous level by current level) adapts each bin's mean and variance from the decided symbols, and derives the thresholds, inverse variances and LLR factor from them. It is built in ASAP7 as twelve copies of one hardened tile (`llr_tile`) under a top partition (`llr_top`) on an L-shaped outline.

The design is **not signed off** as a whole. The tile signs off: on its final database, rebuilt from the committed files on a new build machine, `signoff run` gives SIGNOFF PASS with 26 checks passed (`tile_signoff_13`: setup +9.6 ps, hold +0.4 ps). The top, built by `make` at commit 7e7b6de and taken through the ECO stage again at a0fc80b (`top_eco_4`), gives SIGNOFF FAIL with 20 checks passed in a full `signoff run` (`top_signoff_6`, `runs/top_v10.rst`). Its netlist is equivalent to the RTL, LVS traces no short and the static drop is 1.89% on VDD and 2.11% on VSS against 2.5%; those checks failed in that run only on pending rows whose faults were mended, and passed when run again (`top_signoff_7`). The project's scan shift simulation passes through every chain of both levels on the same databases. Open at the top are setup (-123.5 ps in the hub's first divider, -145.8 ps on the APB response path), hold at FF (-82.9 ps on `apb_pslverr`), 35 clock pins over the slew limit, 65 signal pins over the slew limit, 365 DRC markers of the M6 width rule on the power straps, and 3 routing violations. The repository's head holds the fixes for the next build of the top, which this build does not contain: the APB response decode taken from registers, the derivation's mantissa index held so that synthesis keeps it, clock-tree buffers moved to their registers and M6 straps within the deck's width limit. Builds of the top with them have reached the global route: 333 units of overflow on the first pass (`top_route_18`), and 2,981 and 1,728 on two passes that also had a tie cell for every tied pin (`top_route_19`, `top_route_20`), most of it at tile 0's pin edge, so the local tie cells are taken out again. The head's exact combination of those reached the global route with 262 units (`top_route_21`). With the dividers' reciprocal held as Booth digits, the tie-low net split into cells for groups of 32 tile pins and far clock pins given their own tree buffer, the next build reached it with 132 units, none at tile 0 (`top_route_22`, setup -119.5 ps), and routed with no violation (`top_route_23`: setup -173.8 ps on a trip across the clock trunk's legs before the ECO's tap padding, hold -31.6 ps, `apb_penable` to `apb_pslverr` -62.1 ps). Its ECO stage (`top_eco_5`) brought setup to -136.3 ps (the hub's trips into tiles 0 and 1; no divider path among the worst), `apb_penable` to `apb_pslverr` to -22.4 ps and hold to -4.7 ps at FF, but its re-route of 1,437 nets stopped at 11,022 router violations in the full strips, so that final database is not fit for sign-off; the scan shift passes on it, the SLVT share is 14.9%, and flat timing at SS gives -185.5 ps on the same trips with the tie-low artifact gone. `signoff run --only slack,clocks,electrical` on it (`top_signoff_8`) passes hold at every corner and finds 1 clock pin (60.7 ps at TT) and 20 signal pins over the slew limits, against 35 and 65 in `top_signoff_6`. It has not been signed off in full (`runs/top_v11.rst`, `runs/top_v11_final.png`). `build/llr_top` now holds that build; the figures of `top_signoff_6` above are from the former one.

![routed tile](runs/tile_route_4.png)

The routed tile with the table in beats (run `tile_route_4`, before the ECO, which added 12 buffers and changed the flavour of 19 cells): the scripted symbol-pipeline registers in their columns and the statistics chain registers along the east edge are drawn in red.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 903.3 ps, 30 ps setup uncertainty, 5% OCV | tile: +9.6 ps at sign-off; top: -123.5 ps in the core clock and -145.8 ps on the APB response path at sign-off, -564.6 ps in flat timing (inside tile 0, behind the single tie-low net); the next build: -27.6 ps placed (ideal clocks), -91.8 ps after the clock tree, -160.4 ps on the global route (hub divider); the Booth-digit build: -0.5 ps placed, -86.0 ps after the clock tree, -119.5 ps on the global route, -173.8 ps routed before the ECO; the Booth-digit build after its ECO: -136.3 ps at sign-off's slack check (hub's trips into tiles 0 and 1), -22.4 ps on the APB response, -185.5 ps in flat timing | `tile_signoff_13`; `top_signoff_6` (7e7b6de, ECO at a0fc80b); `top_place_31`, `top_cts_21`, `top_route_18` (018d228); `top_place_34`, `top_cts_24`, `top_route_22`, `top_route_23` (3c59cfa); `top_eco_5`, `top_signoff_8` (73a4533) |
| hold, SS and FF | met, 8 ps uncertainty | tile: +0.4 ps; top: -82.9 ps at FF on `apb_penable` to `apb_pslverr`, -8.1 ps on 12 endpoints from `sample_valid`, -2.7 ps at SS in the dividers; +3.1 ps at FF through the tiles' pins in flat timing; the next build: +8.0 ps at FF after the clock tree, -29.5 ps on the global route; the Booth-digit build after its ECO: passes at every corner in sign-off's slack check (+0.06 ps), +6.4 ps at SS and +5.1 ps at FF in flat timing | `tile_signoff_13`, `top_signoff_6`, `top_cts_21`, `top_route_18`; `top_signoff_8` |
| throughput | 48 symbols a cycle | 48 | bench `workload`, `top_signoff_6` |
| sample-to-LLR latency | at most 24 cycles | 19 | bench `workload`, `top_signoff_6` |
| bin update loop | within two cycles | two-cycle loop, all bins on one edge | specification; bench |
| SLVT share | at most 32% at each level | tile 28.0% of 53,667 cells; top 20.0% of 88,333 cells; the Booth-digit build 14.9% of 87,715 cells | `tests/targets/vt_share.tcl` on the final databases of `tile_route_7` and `top_eco_4`; `top_eco_5` |
| tile starting utilization | 58% | 58.1% (66.9% routed, flow report) | `tile_route_5` |
| channels between tiles | at most 12 um | 4.32 um in the southern leg, 8.64 um in the eastern leg | `top_place_15` |
| strips | at most 20 um | 19.44, 19.87, 19.87 um | `top_place_15` |
| static IR drop | 3% (0.5% tile, 2.5% top) | tile: the `ir` check passes; top: 1.89% on VDD and 2.11% on VSS with the resized grid (M6 straps of 0.864 um, which break the M6 width rule; the head's 0.576 um straps at the same pitch are not yet checked) | `tile_signoff_13`, `top_signoff_6` |
| skew at port registers | within 5% or 30 ps (ASAP7) | tile 26.4 ps SS, 25.0 ps TT, 25.6 ps FF; top `clk` 235.2 ps SS, 177.4 ps TT, 146.9 ps FF, insertion 1,007.5 ps at SS (mean); `pclk` 66.4 ps at SS; the command's own port-skew items pass at every corner; the Booth-digit build `clk` 189.2 ps SS, 140.7 ps TT, 114.9 ps FF, `pclk` 57.5, 43.2, 35.7 ps | `tile_route_5`; `top_eco_4` (`flow/clock_report.tcl`, `tests/targets/clock_targets.tcl`); `top_signoff_6`; `top_eco_5` |
| layers | tile M1-M5; top M1-M7; M8-M9 power | tile routed on M2-M5 with no violations; top routed on M2-M7, no violations after the detailed route, 300 in the router's count after the ECO's re-route, 3 in the sign-off check; the Booth-digit build routed with no violations, and its ECO re-route left 11,022 | `tile_route_6`, `top_route_17`, `top_eco_4`, `top_signoff_6`; `top_route_23`, `top_eco_5` |
| top global-route overflow | none before detailed routing | 100 units on the build of 7e7b6de (south strip's east end, clock entry, channel between tiles 9 and 10); 333 on the next build's first pass, 159 of them at the south strip's east end; 2,981 and 1,728 with local tie cells, most at tile 0; 262 at d7ad6d1; 132 with tie cells by groups, none at tile 0, most at the south strip's east end | `top_route_16`, `top_route_18`, `top_route_19`, `top_route_20`, `top_route_21`, `top_route_22` |
| cells (estimates) | tile about 27,000; top about 18,000 | tile 45,002 (CANDIDATES = 3); top 56,158 at sign-off's synthesis count (56,361 in the next build) | synthesis, `top_signoff_6` |
| power at TT | | tile 23.44 mW, top 356.7 mW with its twelve tiles, on the bench's workload | `tile_signoff_13`, `top_signoff_6` |
| sign-off | SIGNOFF PASS at tile and top | tile: SIGNOFF PASS, 26 checks; top: SIGNOFF FAIL, 20 checks pass, see the open items | `tile_signoff_13`, `top_signoff_6` |

## What is closed and what is open

RTL freeze is declared at commit 6946499. Later RTL changes need a reason from a report, a review or a failing test. Eight have been made since: the tile's four clamp flags are declared as a packed vector (commit 7938a78), because the `rtl` check paired them by name with the RTL's words in reverse order (`runs/tile_rebuild.rst`); and the table is sent to the tiles in three beats of 160 bits (commit 75338d3), because the top's global route overflowed beside the tiles' south pins, where the 481-wire table bus ran (`runs/top_congestion.rst`). The hub gives each tile an entry valid register of its own (commit 8f884b9), because the single register's buffer tree through all twelve tiles was the routed top's worst setup path (`runs/top_eco.rst`); function and latency are unchanged. For the same reason the hub gives each tile a table load register of its own, and the core control one more (commit 44907b1): with the entry valid split, the single load register's tree was the worst path on the next global route (`top_route_12`, -201.7 ps to tile 0). The beats keep both table copies at their edges, so the function at the ports is unchanged and the bench's cases were not regenerated. The APB read data is taken into a register in the cycle before the read completes, because the combinational read path from `apb_paddr` to `apb_prdata` missed the APB budgets by 285.0 ps at sign-off (`top_signoff_4`). A status or snapshot bit is now returned as it stood at the end of the setup phase, so the model and the bench's cases changed with it. The APB decode of address, direction and write data is taken into registers at the end of the setup phase (commit a4ab648), because the combinational path from `apb_paddr` to `apb_pslverr` missed the output budget (-82.3 ps in `top_signoff_5`, -145.8 ps in `top_signoff_6`) and kept its hold miss out of the repair's reach; the port behaviour is unchanged for stimulus that follows the APB protocol, so the model and the cases were not changed. The derivation's mantissa index register is held inverted (commit 42596dc), because synthesis otherwise merged it into a ROM read port and rebuilt it behind the table, where the `rtl` check found 28 registers that it could not match (`top_signoff_2`); the function is unchanged. The hub's dividers hold the reciprocal as its nine radix-4 Booth digits, looked up with the count (commit 0092ba2), because the routed top's worst setup path ran from the reciprocal register through the digits' encoding into the 22 by 16 bit product (-123.5 ps in `top_signoff_6`); the products are the same, so the model and the cases were not changed, and the bench, coverage and mutants pass on it.

Closed: the specification and interface description; the bit-exact, cycle-exact reference model and its twelve bench cases; the full-size RTL; `signoff run --only lock,design,bench,coverage,mutants` at both levels; the four-state reset simulation (15 of 15); the tile from synthesis to GDS with its LEF and Liberty views (one corner a session), its scripted register columns at their slots after routing, its targeted ECO and its threshold swaps; the tile's full sign-off (SIGNOFF PASS, `tile_signoff_10` on the rebuilt tile, `tile_signoff_9` before it, and `tile_signoff_3` before the beats); the top's placement within 5% of the period under ideal clocks (-1.5 ps, `top_place_19`); the side strips' global-route overflow (79 units left of 29,579, `runs/top_congestion.rst`); the top's scan chains (16 chains through the tiles' 48, with lockup latches) and the scan shift simulation of both levels on their final databases (16 chains of 3,205 to 3,206 flip-flops at the top, 6,413 random bits through each, `top_eco_4`); on the final top of `top_eco_4`, `equiv`, `rtl`, `lvs` and the static drop (`top_signoff_6`, `top_signoff_7`); the first pass of the top to a GDS and a full `signoff run` (`top_signoff_2`), and flat timing across the hierarchy on it; the bench's latency (19 cycles) and throughput (48 symbols a cycle) at the top's sign-off run (`tests/targets/bench_figures.tcl`).

The first pass found and mended five faults of the flow that only a routed top shows (`runs/top_route.rst`): the clock trunk gave nets the names of their buffers, so the netlist did not read; the `clk` port's net had another name, which the netlist writer leaves unassigned, so the whole tree was undriven in the netlist; the chain-hop repeaters' supplies were not connected; the GDS stream read the tile's LEF from a wrong relative path, so the mirrored tiles 8 and 10 were one width off; and a failing KLayout script ended with status 0. The crossings check failed on APB registers that end a scan chain and drive `scan_out`, which the configuration now lists as scheme other, since `scan_out` is undefined outside shift mode (`signoff run --only crossings`: 9 of 9 on the same top).

Open, each with its figure in `signoff/pending`:

- the top's setup: the hub's first divider, whose 16 by 22 bit product runs in one cycle (about 830 ps of logic at SS, -123.5 ps at sign-off), and the APB response path (-145.8 ps), whose decode is now registered but not yet built; flat timing puts the hub's trip into tile 1 at -175.3 ps, about 50 ps below the command's figure with the tiles' Liberty views, and its worst paths (-564.6 ps) lie inside tile 0 behind the single tie-low net; local tie cells for every tied pin crowded tile 0's pin edge and were taken out again (`runs/top_v10.rst`);
- the top's hold at FF, -82.9 ps on `apb_penable` to `apb_pslverr`, which the ECO's hold repair could not pad while the same port missed setup, and -8.1 ps on 12 endpoints from `sample_valid`; after the clock tree of the next build hold is +8.0 ps (`top_cts_21`);
- the top's global-route overflow, 100 units on the build of 7e7b6de (`top_route_16`), 333 on the first pass of the next build (`top_route_18`) and 132 on the Booth-digit build (`top_route_22`, detail-routed with it, against the rule of none), most at the south strip's east end beside the hub, where the ECO's router also left its violations and the tap pads stand (434 against 241; 315 on the second pass without the reattachment of far clock registers, which is taken out again);
- the ECO stage: its detailed router stops once at a pin without an access point (DRT-1231, the same pin in `top_eco_3` and `top_eco_4`), which costs a second full pass of about 50 minutes, and its hold repair added only 3 delay cells (`top_eco_4`);
- 35 clock pins over 60 ps of slew at TT, most of them tile 8's gather registers on a tree buffer 65 um away; the clock-tree stage now moves such buffers to their registers, which left 5 pins over 55 ps at SS on estimates in the next build, three collection registers of tile 9 and two lockup latches on branch nets of the gated copy clock's tree (`top_cts_22`);
- skew at the top's port registers in the project's own measure, 235.2 ps for `clk` and 66.4 ps for `pclk` at SS against 30 ps, while the command's port-skew items pass;
- 65 signal pins over the 320 ps slew limit at SS, worst 479.8 ps at a long-wire buffer (`top_signoff_6`);
- 365 DRC markers of the M6 width rule on the 0.864 um M6 straps of the resized grid; the straps are now 0.576 um at the same pitch, not yet routed, and neither the drop nor the deck has been run on them; 3 routing violations of the routed database's own check;
- the tile's own build, which still places the table's staging flip-flops far from its pins and builds a weak scan-enable tree; the ECO after routing mends both (`runs/tile_beats.rst`);
- the sizes: the tile and the top are both well above their estimates;
- four mutants whose effect cannot reach a port (`runs/mutants.rst`), and the reset term of the new APB decode enable, which no bench case reaches.

## Running it

The test command is `bash .ci/run`. It installs what it needs and runs `make ci` (`tests/ci.sh`): the model's self-test, the four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile's flow through placement with the slot check and `signoff run --early`, the top's synthesis and floorplan with `signoff run --early`, and the floorplan and scan check. It ends with a line `ci: N passed, N failed`. On commit d31790b, from a fresh clone with an empty HOME, it gave `ci: 9 passed, 0 failed` in about 11 minutes beside the top's ECO stage (and so on dfa77c3 before it). A run of 299785e beside the top's sign-off and two flow stages failed once in the command's mutant runner (`Text file busy` when it started a bench script) and passed on the next run; that fault was not seen again.

`make signoff` builds both levels to GDS and runs `flow/signoff.sh`: `signoff run` in full at the tile and then the top, the scan shift simulation (`tests/scan_shift/run.sh`), the reset simulation, flat timing across the hierarchy (`flow/flat_timing.tcl`, each mode at SS and FF), and the scripts of `tests/targets` for the SLVT share, the starting utilization, the bench's latency and throughput and the skew at port registers. Only SIGNOFF PASS counts as signed off. The top signed off on in `top_signoff_6` was built by `make` from synthesis to its routed database at commit 7e7b6de, and its ECO and final stages by `make` at a0fc80b; with the changes committed since, `make` rebuilds the top from its synthesis. The whole `make signoff` has not been run in one go on these builds: the tile's sign-off comes from `tile_signoff_13`, the top's from `top_signoff_6`, and the project's own checks were run one at a time on the same databases (`runs/top_v10.rst`). Other targets: `make tile-final`, `make tile-views`, `make tile-eco-route`, `make tile-swap`, `make top-place`, `make top-cts`, `make top-global-route`, `make top-route`, `make top-final`, `make scan-shift`, `make bench`, `make cases` (regenerates `tests/cases` from the model), `make reset-sim`. Each stage keeps its database under `build/`, and reruns when the content of its inputs changes.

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
