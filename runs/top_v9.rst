=======================================================
Top: registered APB read data and the west strip's foot
=======================================================

The build folder did not survive a change of build machine, so both levels were built again from the committed files.

Tile
====

``make NUM_THREADS=8 tile-final tile-views`` (RTL and tile scripts as in ``tile_route_6``) took about 1 h 20 min from synthesis to the views. The threshold-swap stage reports 53,667 cells, 28.0% SLVT and 66.9% utilization. ``signoff run signoff/llr_tile.toml --record -j 8`` on it (run ``tile_signoff_13``, about 11 minutes) gave SIGNOFF PASS, 26 checks passed: setup +9.6 ps, hold +0.4 ps, 23.44 mW at TT. Against ``tile_signoff_12`` (setup +10.1 ps, hold +6.1 ps) the rebuilt tile differs by one cell; the hold margin of 0.4 ps does not cover the 4 to 6 ps by which hold inside a block reads worse in flat timing.

APB read data from a register
=============================

``top_signoff_4`` failed output setup by 285.0 ps on the path from ``apb_paddr[2]`` to ``apb_prdata[25]``: the read multiplexer ran combinationally from the address pins to the read data pins, within the 1 ns that the input and output budgets of 4.5 ns leave of the 10 ns APB period, and the APB pins were spread over the whole width of the hub. ``top_apb`` now takes the read data into a register in the cycle before the read completes (the setup phase, or the last cycle of a wait in the APB reset), and ``apb_prdata`` is driven from that register. A status or snapshot bit that changes in the access phase itself is returned at its next read, so the model changed with the RTL and the cases were generated again.

``signoff run signoff/llr_top.toml --only lock,design,bench`` passed (16 of 16 bench items, 48 symbols a cycle, latency 19 cycles), and ``--only mutants,coverage`` passed both bars with the two known survivors at the top (``runs/mutants.rst``: ``resolved_map`` in tile 10 and the reset term of the distance-copy gate in tile 3, now drawn as 7 and 92). ``tests/reset_sim/run.sh`` passed 15 of 15, with ``apb_prdata`` known at every edge after the APB reset.

The APB pins now stand within 48 um under the middle of the hub, the read data first, then the address and transfer controls, the two responses and the write data, since ``apb_pready`` and ``apb_pslverr`` still decode the inputs combinationally. At placement the feed-through from ``apb_paddr[3]`` to ``apb_pslverr`` had 383.4 ps of slack (``top_route_global_18``).

The ECO's hold repair now leaves alone every net whose driver already misses setup at SS, and reports how many nets it kept back.

The west strip's foot
=====================

A placement on the stand-in abstract with the APB change (run ``top_route_global_18``, ``make TOP_BUILD=build/top_trial top-place``, 4 threads) gave 632 units of global-route overflow, 331 of them in the west strip (M3 217, M5 59, M7 55), nearly all vertical at y 134 to 141 um, plus 102 in the hub. The congestion report names the eastern chain's pin nets (``chain_east_net_*``, 4,768 mentions in that window) and hub nets. The placement held 2,070 of the hub's cells in the west strip beside tile 8 (segment and divider registers of the statistics hub, repair buffers), 1,271 of them within 30 um above the hub, so that their nets competed with the 640 chain wires where all of them are present, at the strip's foot.

::

    run                     rows in the west strip beside tile 8     overflow   west strip   hub   setup (placement)
    top_route_global_18     all                                      632        331          102   -23.6 ps (stand-in)
    top_route_global_19     none, up to tile 8's top                 170        0            0     -21.5 ps (stand-in)
    top_place_28            none, up to tile 8's top                 -          -            -     -108.2 ps (tile views)
    top_place_29            none within 30 um above the hub          56         0            0     -58.0 ps (tile views)

With the rows cut up to tile 8's top, tile 11's distribution to feed trip had no repeater site for about 110 um beside tile 8 and missed by 108.2 ps at placement (``top_place_28``, stages of 150 to 186 ps through BUFx16f). The cut now ends 30 um above the hub: at placement every trip across the L is met, the worst path is the hub's first divider (``reciprocal`` to ``result_mean``, -58.0 ps, 27 cells of logic), and the global route of the placement leaves 56 units of overflow (``top_route_global_20``: 26 in the south strip, 14 over the tiles, 16 in the channels), against 786 for ``top_route_15`` after its clock tree.

Clock tree
==========

``top_cts_17``: setup -95.1 ps (TNS -7.2 ns) and hold -81.5 ps at FF on placement estimates. The worst paths are the hub's first divider (``reciprocal[5]`` to ``result_error[17]``), then the hub's trips to the tiles (-90.5 ps, 8 endpoints), the tiles' trips to the hub (-64.5 ps, 67 endpoints) and the collection to gather trips (-29.3 ps, 34 endpoints). On placement estimates the slowest clock pins are tile 8's gather registers in the channel above it, about 101 ps of slew at SS on a leaf net of 17 sinks.

Global route
============

``top_route_16`` (the route stage's global route and slew repair, on the global route's parasitics): 100 units of overflow against 786 in ``top_route_15``, none at tile 8's corner or in the west strip. What is left lies in the south strip between tile 7 and the hub (x 840 to 860 um, 47 units) and beside the clock entry (x 720 to 760 um, 16 units), horizontal on M2, M4 and M6, and in the channel between tiles 9 and 10 (26 units). Setup -144.5 ps (TNS -20.6 ns), hold -79.1 ps. The worst paths are all in the hub's first divider, from ``reciprocal`` to ``result_error``: about 830 ps of logic at SS, most of it already in SLVT, through the 16 by 22 bit product that each divider computes in one cycle for one of its two bins. The other seven dividers have the same logic and miss by less; the last stage of this one drives 13.6 fF to its result register.

Detailed route
==============

``top_route_17``: the detailed router (12 threads, 58 minutes) ended with no violations after its fourteenth iteration (26,391 after the first), against 34 left at tile 8's corner in ``top_route_13``. On the extracted parasitics setup is -229.8 ps (TNS -44.4 ns) and hold -82.5 ps at FF, as in ``top_route_13`` (-213.5 ps, -42.3 ns, -89.6 ps). The worst paths are again the trips between the trunk's two legs (tile 1's collection valid into the eastern gather flag -229.8 ps, tile 10's and tile 11's distribution to feed registers -197.0 and -184.5 ps, tile 0's collection to gather -196.4 ps), which the ECO's tap pads address.

ECO and final database
======================

``top_eco_3`` (``flow/llr_top/eco.tcl`` through make, on ``top_route_17``):

::

    routed                    setup -229.8 ps (TNS -44.4 ns), hold -82.5 ps
    taps padded again         143 pads, routed taps' mean arrivals 895.7 to 1,076.4 ps at SS before,
                              1,065.1 to 1,092.2 ps after the ECO
    after the pads            setup -151.5 ps (TNS -23.1 ns)
    port buffers              5 (apb_prdata[19], [2], [8], apb_pready, presetn)
    threshold swaps           2,112; setup -134.3 ps (TNS -8.0 ns)
    hold repair               11,512 nets kept from it because their driver misses setup at SS
    re-route                  523 cells added, 929 nets opened; the router stopped once at a pin with no
                              access point (DRT-1231) and ran again; 321 violations left from the fourth
                              iteration on, at the south strip's east end and in the hub

The final stage (``6_final``) gives setup -123.8 ps (TNS -9.0 ns) at SS and hold -82.9 ps at FF, 88,338 cells, 20.0% SLVT. Against ``top_eco_2`` the APB read path is gone from the worst paths, and setup improved from -285.0 ps to -123.8 ps, but hold is worse: the guard on nets that miss setup took 11,512 nets out of the hold repair, far more than the APB nets it was meant for, and left 12 hold misses at FF. The guard needs to be narrowed to the nets of paths that miss setup by more than the hold fix would cost, or to the port nets. The 321 router violations are new; ``top_eco_2`` left 9. The picture of the final layout is ``runs/top_v9_final.png``.

``flow/clock_report.tcl`` on the final database: port-register skew of ``clk`` 235.5 ps at SS, 177.1 ps at TT, 146.7 ps at FF (198.2, 141.8 and 121.6 ps in ``top_eco_2``), insertion 1,007.2 ps at SS (mean); ``pclk`` 66.4, 50.1 and 41.5 ps.

Checks on the final database
============================

``signoff run signoff/llr_top.toml --only slack,clocks,equiv -j 8`` (run ``top_signoff_5``, partial; the clocks check had not ended when this record was written, and no other check was run on this build):

::

    equiv   5 of 7 items    5 of 611 outputs differ: apb_pready, apb_pslverr, apb_prdata[2], [8], [19],
                            each through a loop that only the final netlist has
    slack                   setup func SS -123.8 ps, divider 0 reciprocal to result_error (519 endpoints)
                            output setup SS -82.3 ps, apb_paddr[1] to apb_pslverr
                            output hold FF -82.9 ps, apb_penable to apb_pslverr
                            hold FF -8.3 ps, sample_valid to the input valid registers (12 endpoints)
                            hold SS -3.6 ps in the hub's dividers (5 endpoints)

The five outputs are those that the ECO gave a port buffer. For an output port the script moves the port onto the new net and leaves the port's own net, which bears the port's name, on the buffer's input; the netlist writer then names both sides after the port, which closes a loop through the buffer. The scan shift simulation of the top stops on the same loops (Verilator: a wire that drives itself), while the tile's four chains pass. The ECO must keep an output port on its net and move the driver to the new net. It was found too late in this session to run the ECO again.

The ``[[inserted]]`` entry now holds the tiles' scan inputs at 0 in the comparison, where the RTL ties them low and the stitching joins them to the chains. With it the check reports that nothing fails under the earlier ``tool:`` row for the tiles' scan inputs, which is removed. The ``rtl`` check was not run with it.

The clocks check ended open: 35 of 9,688 clock pins over 60 ps of slew at TT, worst 67.0 ps at ``u_egress.g_tile[10].collection_valid``'s clock pin (77.8 ps at a lockup latch in ``top_signoff_4``); the run's verdict is SIGNOFF FAIL on ``equiv`` alone, with slack and clocks open.

Own checks on the final databases: SLVT share 28.0% at the tile and 20.0% at the top (``tests/targets/vt_share.tcl``, pass); port-register skew over 30 ps for ``clk`` and ``pclk`` (``tests/targets/clock_targets.tcl``, fail). Flat timing in func mode (``flow/flat_timing.tcl``): at SS setup -564.7 ps over 1,939 endpoints and -173.2 ps through the tiles' pins, hold -3.6 ps; at FF hold -83.0 ps (13 endpoints) and +3.0 ps through the tiles' pins; 8 drivers are only partly annotated, which fails the script's parasitics check. The setup figure at SS is far below the command's -123.8 ps and was not examined; the 8 drivers are likely the ECO's port buffer nets. Shift mode was not run. The figures above are all that was run on this build.

Since then ``flow/llr_top/eco.tcl`` keeps an output port on its own net and moves the driver to the buffer's input net. Its port-buffer step alone was run on ``top_route_17``'s database and its netlist written: each of the five buffers now drives the port's net (for example ``port_buffer_3``, A from ``port_buffer_net_3``, Y to ``apb_pready``), with no loop. The hold repair's guard now covers only the port buffers' nets. Neither change has been through a full ECO run.
