=======================================================
Top: the ECO again, the clock leaves and the APB decode
=======================================================

The build of 7e7b6de (``top_route_17``) was taken through the ECO and final stages again with the corrected port buffers, and signed off on as much as its RTL allows. Three changes for the next build of the top were made beside it and are merged: the registered APB decode, the inverted mantissa index of the derivation, and two leaf repairs in the clock-tree stage. A build of the top from that commit was started in a second build folder.

ECO on the routed top
=====================

``make TOP_BUILD=build/llr_top top-final`` at a0fc80b reran the ECO stage from ``top_route_17`` (run ``top_eco_4``). The first attempt stopped before its hold repair (``invalid command name "NULL"``): the hold guard looked each port buffer up with ``lsearch``, whose glob pattern read ``apb_prdata[19]`` as a character class and found nothing. The guard now walks the buffers by index.

::

    routed                  setup -229.8 ps (TNS -44.4 ns), hold -82.5 ps at FF
    taps padded again       143 pads; mean leaf arrivals 895.7 to 1,076.4 ps at SS before,
                            1,066.0 to 1,092.1 ps after
    port buffers            5 (apb_prdata[19], [2], [8], apb_pready, presetn), each port on its own net
    threshold swaps         2,112; setup -134.3 ps (TNS -8.0 ns)
    hold repair             40 nets kept from it (port buffers and input ports that miss setup);
                            612 endpoints, 3 delay cells, -82.6 ps to -87.1 ps at apb_pslverr
                            (TNS -1,048 ps to -456 ps)
    re-route                530 cells added, 943 nets opened; DRT-1231 again on the scan enable of
                            u_stats.g_divider[3].even_mean[1] in the third iteration, as in top_eco_3;
                            the second attempt left 300 violations from its fourth iteration on

The hold repair placed only 3 delay cells. With 622 endpoints still missing setup, the resizer adds no delay where it would break setup, and the path that sets the worst hold, ``apb_penable`` to ``apb_pslverr``, shares its port net with the failing setup path from the address pins. The detailed router took 54 minutes for the second attempt, after about 50 minutes in the first; each attempt's first two iterations cover the whole die. The same pin lost its access point in both runs, so the stop is repeatable on one database and the next ECO can open that net before its first attempt.

The 300 router violations lie where the global route overflowed (``top_route_16``): 175 in the south strip at y under 20 um, most at x 820 to 880 um beside the hub, and the rest in the hub. 177 are on M2 (130 end-of-line keep-out, 73 shorts, 56 spacing in all layers).

The final stage gives setup -145.8 ps at SS and hold -82.9 ps at FF, 88,345 cells, 20.0% SLVT (``build/llr_top/reports/final_timing.txt``). The worst setup path is now ``apb_paddr[7]`` to ``apb_pslverr`` through five delay cells that the clock-tree stage put on the APB inputs for hold; in the core clock the worst is the hub's first divider at -123.5 ps, as before. ``flow/clock_report.tcl``: port-register skew of ``clk`` 235.2, 177.4 and 146.9 ps at SS, TT and FF, ``pclk`` 66.4, 50.1 and 41.5 ps.

APB decode from a register
==========================

The APB responses were the top's only paths from input ports to output ports: ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` were decoded combinationally into ``apb_pready`` and ``apb_pslverr``, within the 800 ps that the 4.5 ns budgets and 200 ps of uncertainty leave of the 10 ns period. That path missed setup by 82.3 ps in ``top_signoff_5`` and by 145.8 ps above, and its shared port net kept hold at -82.9 ps. ``top_apb`` now registers the selects, the mapped flag, the bin, the direction and the refused-value and command decodes at the end of the setup phase and in every cycle of the APB reset, and the handshakes and responses use the registered decode; only ``apb_psel`` and ``apb_penable`` reach the responses through the response gating. A cone query of ``top_apb`` in Yosys (``select ... %coe*`` from the three inputs to the two outputs) finds no object after the change and both outputs before it.

The port behaviour is unchanged for stimulus that follows the APB protocol, which the interface description now states. The bench's twelve cases follow it, so the model and the cases were not changed. ``signoff run --only lock,design,bench,coverage,mutants`` passed at the top: 16 of 16 bench items, 29 of 30 mutants of all modules and 19 of 20 of the control logic caught, the two known survivors (``runs/mutants.rst``); ``tests/reset_sim/run.sh`` passed 15 of 15. The reset term of the decode enable matters only for an access phase without a setup phase that starts in the APB reset, which no case drives; a mutant on it would survive.

Mantissa index of the derivation
================================

The ``rtl`` check of ``top_signoff_2`` and of a run on the final top of ``top_eco_3`` (``signoff run --only rtl``, 122 s) leaves 28 registers of the table broadcast and the inverse pipe unmatched, and 14 mantissa index registers of the RTL without a partner. A synthesis of ``top_derive`` alone shows the cause: ``peepopt`` turns the table read into a shift, ``memory_bmux2rom`` into a ROM, ``memory_dff`` merges the index register into its read port ("merged address FF to cell") and ``memory_map`` rebuilds the register behind the table. A ``keep`` attribute on the index kept the register and added the table-output flip-flops beside it. The index is now held inverted, which the ROM's read port does not take in: the same synthesis keeps the 14 index flip-flops and no table-output flip-flop, with 576 flip-flops against 578. The bench passes, and the ``[[retimed]]`` entry is removed. The same run also reported that nothing fails under the ``tool:`` row for the tiles' scan inputs, which is removed.

Clock leaves
============

The clocks check of ``top_signoff_5`` found 35 clock pins over 60 ps of slew at TT, 36 of the 43 over 55 ps being tile 8's gather registers. On ``top_cts_17`` the tree drives them from ``clkbuf_4_14_0_clk_tap_7_2_net``, which stands 65 um west of their block in the channel, together with a dummy load of the tree builder at the buffer (101.4 ps at SS on placement estimates, in a scratch timing session on the clock-tree database). Trials of the clock-tree stage on the placement of ``top_cts_17``, each judged by the clock pins over 55 ps at SS on placement estimates:

::

    run            change                                                  over 55 ps   worst     setup
    top_cts_17     as built                                                69           101.4     -95.1
    top_cts_18     sink clustering diameter 30 um in place of 60            69           101.4     -90.2
    top_cts_19     register-only buffers to their registers' centre         46            89.7     -98.0
    top_cts_20     the same, with the tree's dummy loads moved along         3            93.5     -96.7

The clustering diameter changed nothing at these registers, which hang on a level of the H-tree, not on a cluster. In ``top_cts_20`` the three pins left are tile 9's collection registers, one of them on a buffer among tile 8's feed registers 107 um away. A second step, which moves a register that lies over 40 um from its buffer to the nearest register-only buffer of any ungated tap (the taps are padded to one leaf arrival afterwards), was run alone on ``top_cts_20``'s tree: it moved 5 registers and left 3 over 40 um, the two lockup latches on the gated copy clock and ``u_control.sample_ready``, which is placed halfway across the L on purpose. Both steps are in ``flow/llr_top/cts.tcl``, the reattachment first. No tree with both steps has been timed yet.

The next build
==============

``make TOP_BUILD=build/llr_top_next top-global-route`` at 018d228 (the three changes above) started at 05:22. Synthesis: 56,361 cells of the top's own (56,169 at 7e7b6de); ``top_apb`` 2,269 and ``top_derive`` 2,306. Placement with ideal clocks (``top_place_31``): setup -27.6 ps (TNS -0.2 ns) at SS, against -58.0 ps in ``top_place_29``.

The clock tree (``top_cts_21``) moved 79 registers to another buffer and 24 buffers to their registers' centre. Setup is -91.8 ps and hold +8.0 ps at FF, where every build before it missed hold by about 80 ps on the APB response. But the latest tap's mean leaf arrival before padding rose from 929.6 ps to 1,065.4 ps, the taps took 434 pads against 241, and the mean leaf arrival after padding from about 946 ps to 1,068 ps. The global route (``top_route_18``) then gave 333 units of overflow against 100 in ``top_route_16``, all horizontal on M2, M4 and M6, 159 of them at x 840 to 860 um at the south strip's east end, where the tap pads stand, and setup -160.4 ps in the hub's first divider with hold -29.5 ps on its parasitics. The trial with the centre move alone (``top_cts_20``) kept the taps' arrivals at 935.3 to 954.3 ps, so the reattachment is taken out again. That the extra pads caused the extra overflow was not shown. The second pass below, without the reattachment, still starts its padding from a latest tap at 1,022.2 ps and takes 315 pads, so the reattachment accounts for only part of the later taps; the rest comes with the new placement and was not traced to a tap.

Tie cells
=========

The top's synthesis leaves one tie-low and one tie-high cell, whose nets reach about 1,350 and 22 pins across the die (the slew at tile 0's tied chain inputs is described under flat timing). The placement stage was given ``repair_tie_fanout`` after global placement, which gives every tied pin a tie cell within 5 um (taken out again, see the third pass below). A placement of the netlist of 018d228 with it in a scratch folder (``top_place_30``) inserted 1,350 tie-low and 22 tie-high cells and then stopped in the scan stitching: the step that removes a tie cell left without loads had a bracket too many, which only a tie net with a single load reaches, so it had never run. With that mended the same run passed the stitching (16 chains of 3,206 to 3,207 flip-flops, 58 lockup latches) and its repair, and stopped at the stage's cell report, whose synthesis count was missing from the scratch folder. A third run with the count in place was stopped once the placement of the second pass below had started, which runs the same scripts.

Sign-off of the final top
=========================

``signoff run signoff/llr_top.toml --record -j 8`` on the final top of ``top_eco_4`` (run ``top_signoff_6``, from a checkout of a0fc80b, whose RTL and configuration the build was made from; 1 h 23 min): SIGNOFF FAIL, 20 checks passed.

::

    equiv, rtl, ir, lvs    pass on the design; each failed only on a pending row under which
                           nothing fails any more, and the rows are removed
    ir                     static drop 1.89% on VDD (13.2 mV) and 2.11% on VSS (14.8 mV), against 2.5%
    routing   open         3 violations in the routed database's own check: M3 spacing between VDD
                           and a signal at (851.7, 2.4 um), two M7 spacings to the tiles' obstruction
    drc       open         365 markers of M6.W.2 (M6 at most 0.64 um wide) on the 0.864 um straps
                           over the tiles, in 1,172 of 5,858 windows
    slack     open         setup SS -123.5 ps (divider, 523 endpoints); APB output setup -145.8 ps;
                           output hold -82.9 ps at FF, -39.6 ps at TT; hold FF -8.1 ps (12 endpoints,
                           sample_valid), SS -2.7 ps (4 endpoints, dividers)
    clocks    open         35 of 9,688 clock pins over 60 ps of slew at TT, worst 67.0 ps; port skew
                           passes at every corner
    electrical open        65 pins over 320 ps of slew at SS (worst 479.8 ps at wire58177/A)

The drop now meets the target with the resized grid, but its M6 straps break the deck's width limit, which no earlier sign-off run had seen since the grid was resized after ``top_signoff_3``. The floorplan now draws M6 at 0.576 um every 3.6 um, the same share of copper, and builds its grid without error (a floorplan run on the netlist of 018d228); the drop has not been checked on it. The 300 violations that the ECO's router counted came down to 3 in the check, which traces the database's wires itself; LVS traced no short.

``equiv``, ``rtl``, ``ir`` and ``lvs`` were run again with the rows removed (``signoff run --only equiv,rtl,ir,lvs -j 8``, run ``top_signoff_7``, from the same checkout with the new pending list): all four pass (equiv 6 of 6, rtl 7 of 7, lvs 7 of 7, ir 2 of 2). The ``rtl`` check there still reads the ``[[retimed]]`` entry of a0fc80b, under which the 28 registers now match; the check notes that 344 of 39,639 compare points rest on 20,000 random cycles, not on a proof.

Own checks on the same databases: the scan shift simulation passes at both levels (``tests/scan_shift/run.sh``: the tile's 4 chains of 868 to 869 flip-flops with 1,739 random bits each in Icarus, the top's 16 chains of 3,205 to 3,206 with 6,413 bits each in Verilator, no failing check); SLVT 28.0% at the tile and 20.0% of 88,333 cells at the top (``tests/targets/vt_share.tcl``, pass); port-register skew fails for ``clk`` and ``pclk`` as listed above (``tests/targets/clock_targets.tcl``).

Flat timing
===========

``flow/flat_timing.tcl`` in func mode on both final netlists and all thirteen parasitics files: every driver is annotated now that the port loops are gone (8 partly annotated drivers in ``top_signoff_5``'s build). At SS setup is -564.6 ps over 1,935 endpoints, and -175.3 ps through the tiles' pins; hold -2.7 ps. At FF setup is -123.7 ps over 24 endpoints, with the same cause as below, hold -82.9 ps on ``apb_pslverr`` and +3.1 ps through the tiles' pins. Shift mode was not run on this build.

The worst flat paths run inside tile 0, from ``u_distance.square_select_q[0]`` to ``u_stats.stat_sqerr_q[95]``, with a slew of 3,391.9 ps at ``_81789_/Y``, an AOI21x1 with 1.6 fF of load. The delay calculation of its B input (``report_dcalc`` in a scratch session with the same netlists and parasitics) shows an input slew of 15,848 ps at B: B comes from the tile's input buffer of ``stat_in_sqerr[88]``, which the top ties low, and the top's one tie-low cell drives about 1,350 pins across the die on a single net. The tile alone sees its own input transition there and passes. A ``set_case_analysis`` on the tie cells' outputs in the flat session left the figure unchanged (-564.6 ps), so it was not kept. Local tie cells for each tied pin (``repair_tie_fanout``) were tried in the placement and taken out again, since they crowded tile 0's pin edge (third pass below); the flat figure stands with that cause.

The worst path through the tiles' pins, -175.3 ps, is the hub's entry valid trip into tile 1 (``u_resolve.entry_valid[1]`` to ``u_tile_1/u_branch.entry_valid_q``). The sign-off command, which times the tiles by their Liberty views, puts the worst core-clock path at -123.5 ps, so the flat analysis is about 50 ps more pessimistic on the trips into the tiles. That difference was not examined further.

Second and third passes of the next build
=========================================

``make TOP_BUILD=build/llr_top_next top-global-route`` at 299785e (the reattachment taken out, local tie cells, M6 straps of 0.576 um every 3.6 um) reran the floorplan, placement, clock tree and global route:

::

    run            stage                                    setup SS    hold FF    notes
    top_place_32   placement, ideal clocks                  -21.7       -          1,350 + 22 tie cells; 16 chains
                                                                                   of 3,206 to 3,207, 58 lockups
    top_cts_22     clock tree, placement estimates          -76.0       +8.6       31 buffers moved to their
                                                                                   registers; 315 pads in round 0
    top_route_19   global route                             -           -          2,981 units of overflow; the
                                                                                   stage stopped at its bar

On ``top_cts_22``'s tree (placement estimates, SS) 5 clock pins are over 55 ps of slew: the three collection registers of tile 9 that hang on a buffer among tile 8's feed registers (93.5 ps), which the reattachment had mended, and two lockup latches that sit on branch nets of the gated copy clock's tree, 90 to 130 um from its buffers (476.9 ps at ``scan_lockup_10_0``, 344.9 ps at ``scan_lockup_12_0``). In ``top_cts_20`` on the placement of 7e7b6de those latches were under 50 ps; the scan stitching of the new placement puts them elsewhere, and the tree builder leaves them on a branch. Neither was mended in this session.

The global route of ``top_route_19`` overflowed by 2,981 units (M6 1,578, M5 522, M7 384, M3 282, M4 114, M2 101), 1,752 of its 2,139 congestion markers at x and y under 100 um, over and beside tile 0. The M6 straps every 3.6 um, with their via arrays to M5 and M7, are the only change of the routing resources against ``top_route_18``, so the grid goes back to the pitch of 5.4 um with straps of 0.576 um, which keeps the width rule at two thirds of the copper; the drop on it is not checked. The third pass (``make TOP_BUILD=build/llr_top_next top-global-route`` at cb5eff1, with that grid) gave the same clock tree (setup -76.0 ps, hold +8.6 ps) and a global route (``top_route_20``) with 1,728 units of overflow (M6 627, M5 449, M3 278, M7 239, M4 77, M2 58), again stopped at the stage's bar, and again 976 of its 1,167 congestion markers over and beside tile 0. With the grid changed back in pitch, what the second and third passes share against the first is the local tie cells: about 1,350 tie-low cells, most of them for tile 0's tied chain inputs, each on its own short net into the same pin edge. So the tie cells, not the M6 pitch, are the likely cause of the overflow at tile 0, and they are taken out of the placement again; the tie-low net's slew in flat timing stays. A tie scheme that shares a cell among a group of neighbouring pins has not been tried, and neither the pitch of 3.6 um alone nor the grid of the head (0.576 um at 5.4 um) without the tie cells has been routed.
