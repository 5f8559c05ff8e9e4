====================================
Top on the rebuilt tile, first route
====================================

The build folder did not survive a change of build machine, so both levels were built again from the committed files. The tile was rebuilt with ``make tile-final tile-views`` (``tile_route_5``, ``tile_beats.rst``). To start the top before the tile was routed, the tile's abstract and its timing views of each corner (one session each, from an SDC without ``set_driving_cell``) were written from the tile's clock-tree database ``4_cts`` with placement estimates, by a scratch copy of ``flow/llr_tile/views.tcl`` that is not committed. Their clock-tree arcs at SS were 142.6 ps (minimum) and 178.0 ps (maximum), against 144.0 and 182.3 ps in the views of the routed tile that came later. The top's stage scripts were run directly in ``build/llr_top`` with those views (``make`` would rebuild the top from its floorplan once the tile's views change, since its stamps hold them), at 4 threads for floorplan, placement and the clock tree.

The early abstract blocks M1 to M5 up to 100.454 um of the tile's height, the routed tile's up to 101.345 um, since the routed tile has wires in the top micrometre. Before routing, the routed tile's blockage boxes were added to the tile's master in the clock-tree database (a scratch script), so that the top's router keeps out of that band; the route stage and the stages after it read the routed tile's views.

Placement
=========

``flow/llr_top/floorplan.tcl`` and ``place.tcl`` at commit 1a2d2cb (run ``top_place_16``). The floorplan wrote the same supply sources as ``signoff/llr_top.power.toml``. Placement inserted 1,755 chain-hop repeaters, with 165 hop wires already buffered, and ended at:

::

    setup at SS: WNS -50.3 ps, TNS -111.5 ps      (ideal clocks, the tiles' insertion off their pins)
    hold at FF: worst -181.3 ps, TNS -203,978 ps  (before any hold repair)
    cell area 11,168 um2 in 49,988 um2 of the top's own rows: utilization 22.3%

The worst setup path is one LLR collection-to-gather endpoint. Its global route (``flow/llr_top/congestion.tcl``, run ``top_route_global_13``, 3 threads) left 387 units of overflow: 165 in the west strip, 124 over the tiles, 72 in the hub and 26 in the south strip. On the global route's parasitics under ideal clocks setup was -194.6 ps (TNS -14,143 ps), on the samples' first trip (input to distribution registers, 104 of 396 endpoints) and on the trips from the hub to the tiles (-167.3 ps, 10 endpoints), while the samples' second trip (distribution to feed registers) had +280.9 ps.

Clock tree
==========

``flow/llr_top/cts.tcl`` at commit 1a2d2cb (run ``top_cts_6``, 4 threads, 55 minutes): 14 spine buffers, 37 register taps, 12 tile taps; 827 pad buffers brought the taps' mean leaf arrivals at SS from 139.8-819.1 ps to 817.6-836.7 ps. After repair, on placement estimates:

::

    setup at SS  wns    -89.8 ps  tns   -28436.1 ps
    hold at FF   wns   -107.8 ps  tns   -40905.2 ps
    cells 85,153 (and 9,944 taps), 1,194 clock buffers, SLVT 18.6%

The trips that miss: the samples' first trip -72.1 ps (92 endpoints), the tiles to the hub -69.5 ps (116), LLR collection to gather -72.8 ps (3), the hub to the tiles -68.5 ps (7). Hold repair inserted 229 delay cells and stopped at its margin (``RSZ-0064``); the worst hold paths are inside the hub and on the APB registers' scan inputs.

The worst setup path after repair is inside the hub's first divider, from ``reciprocal[3]`` to ``result_error[21]``: 823 ps of logic, all SLVT, between two registers about 60 um apart whose taps are padded separately. The launching register's clock arrives at 841 ps through 27 pad stages, the capturing one's at 723 ps through 22 stages and a different spine branch, so the capture comes 118 ps early, and the 5% derates act on almost all of both clock paths. The taps agree on their mean arrival, not on each register's.

Two trials on this placement
============================

Both were run in scratch folders with the early views, at 3 threads. The first is adopted in ``flow/llr_top/place_pipeline.tcl`` for the next build of the top; the routed top of this record was placed before it.

**Eastern distribution registers halfway along the whole trip** (``top_place_17``). ``place_pipeline.tcl`` puts the distribution registers of tiles 8 to 11 in the hub, straight below their feed registers, so the first trip from the input registers at the west end runs about 900 um and the second, north to the feed registers, up to about 450 um. In the trial each of those registers stands in the south strip at half the Manhattan length of the whole trip from the input registers (x 558 to 680 um). Placement ended at WNS -19.3 ps and TNS -39.5 ps, with the first trip at +145.2 ps and the second at +114.5 ps. On the global route's parasitics both trips came out at +62 ps, WNS -115.3 ps (hub to the tiles) and TNS -7,166 ps, but the overflow rose from 387 to 604 units, mostly in the west strip (299, of which 182 on M3), where the second trips of the eastern tiles now run north. The trips are balanced, for 217 more units of overflow, which stays well under the 1,000 units that the route stage hands to the detailed router.

**Pads shared at the spine** (``top_cts_7``). Each spine point's branch buffer was delayed by the smallest lag of the taps that it drives, and only the rest was padded at each tap: 164 shared pads and 319 at the taps, 483 in all against 827. After repair setup was -97.5 ps and hold -108.2 ps, no better than ``top_cts_6``; the worst path is the same divider path, between taps off different spine points. Fewer pads did not bring the registers of neighbouring taps closer.

What limits the top
===================

The core clock's insertion of about 830 ps at SS is almost all clock that the two ends of a path do not share: each tap has its own chain of pads from its branch buffer, so registers 60 um apart in the hub are clocked through different chains of 20 to 30 stages, and the 5% derates act on both. A tree in which nearby registers share most of their clock path (one tap for the hub's dividers, and the balancing done on the spine between regions rather than at each tap) is the next change to try; the shared-pad trial shows that moving the pads alone is not enough.

Route
=====

The first run of ``flow/llr_top/route.tcl`` on ``top_cts_6`` (``top_route_2``) ended its first ten global-route rounds after about 17 minutes, then took the non-default rule off one clock net (``GRT-0273``, ``clk_tap_14_2``) and began ten more rounds, as ``top_route_b`` had done before; it was stopped. The tree builder gives 134 nets such a rule, so the stage now takes the rules off every net before global routing, and the clock routes at the signal rule. The second run (``top_route_3``) routed globally and then stopped on the congestion report's path, which had been passed to ``tee`` in braces and so reached the router unsubstituted (``ODB-0269``); the command is now built as a list.

The third run (``top_route_4``, commit c5c6de5, 8 threads until detailed routing) took pin access and ten global-route rounds in about 30 minutes and left 437 units of overflow, under the stage's limit of 1,000. The slew repair on the global route's parasitics then inserted 268 buffers on 186 nets in about 15 minutes. Setup repair on those parasitics began at -315.3 ps (1,437 endpoints, worst on tile 9's distribution data, the first trip that the flow now balances) and had not reached its first progress line after 65 minutes, since each move is followed by an incremental global route; the run was stopped there, without a database. The route stage is now two stages, each with its own database: ``flow/llr_top/global_route.tcl`` (non-default rules off, pin access, ten rounds, the overflow limit, the slew repair, ``5_global_route.odb``) and ``flow/llr_top/detail_route.tcl`` (antennas, detailed routing at 12 threads, ``5_route.odb`` and its parasitics). Setup and hold stay as the clock-tree stage repaired them, and are to be mended on the routed database.

``make top-place top-cts`` was also started in its own folder on the committed flow with the distribution registers halfway (commit b4acc58) and the routed tile's views (``top_place_18``, 4 threads), and stopped after placement: WNS -131.3 ps and TNS -176.3 ps under ideal clocks, both sample trips met (+142.3 and +126.6 ps), the hub to the tiles at +0.7 ps. The one failing endpoint is the valid flag that gathers the western tiles' LLR collection flags into the hub (``u_egress.hub_west_valid``), from tile 0's collection register about 850 um away through an OR4 and a 382 ps wire stage; ``top_place_16`` and ``top_place_17`` had it at -50.3 and -19.3 ps. It is one register-to-register trip across the southern leg with logic in it, and is listed with the top's timing.

Taps of 120 um
==============

``flow/llr_top/cts.tcl`` with the register regions of the trunk at 120 um instead of 60 um, in a scratch copy, on the make-built placement ``top_place_18`` (distribution registers halfway, the routed tile's views), 3 threads (``top_cts_8``, 80 minutes): 18 register taps instead of 37, 464 pad buffers instead of 827, the taps' mean leaf arrivals at 818.0 to 835.7 ps at SS. After repair, on placement estimates:

::

    setup at SS  wns   -125.9 ps  tns   -11909.6 ps
    hold at FF   wns   -112.4 ps  tns   -43214.9 ps
    cells 85,529 (and 9,944 taps), 1,285 clock buffers, SLVT 18.7%

The samples' trips are met (+17.5 and +38.1 ps); the worst endpoint is the western valid flag into the hub that already missed by 131.3 ps at placement, then the tiles to the hub (-92.6 ps, 50 endpoints), LLR collection to gather (34 endpoints) and the hub to the tiles (-72.1 ps, 6). Setup TNS is -11.9 ns against -28.4 ns in ``top_cts_6``, and the failing endpoints 427 against 1,450, most of the difference inside the hub. The run changed the placement and the tap size together against ``top_cts_6``, so the two are not separated; the 120 um regions are adopted in ``flow/llr_top/clock_trunk.tcl``. Hold is no better, and the unshared insertion of about 830 ps remains.

Detailed route, first iterations
================================

The two route stages were then run directly on ``top_cts_6`` (run ``top_route_5``, commit ba82742, 4 threads, detailed routing at 12 threads, the routed tile's views). The global-route stage took 55 minutes: pin access and ten rounds with 437 units of overflow again, and the slew repair. On the global route's parasitics it ended at setup -315.3 ps (TNS -73.4 ns) at SS, on the eastern tiles' first sample trip that the flow has since balanced, and hold -106.8 ps (TNS -64.1 ns) at FF; 85,421 cells, 18.6% SLVT. Detailed routing started at 16:57. Its first iteration took about 45 minutes on a machine that also ran a clock-tree build, and left 24,744 violations; the second was under way when this record was written, at about 20 minutes an iteration. It did not finish within the session, so the top has no routed database, GDS or sign-off run yet, and the stages after it (``final.tcl``, the GDS, the clock report and the picture) have not been run on a top.

The clock-tree stage was also started through ``make top-cts`` on ``top_place_18`` in its own folder, with the flow as committed at d67f83d (distribution registers halfway, taps of 120 um, 4 threads), so that the next route can start from a database that ``make`` itself built; it had not finished when this record was written.

The gather stage's valid flags halfway
======================================

``make top-place`` on commit 609252d in its own folder (run ``top_place_19``, 4 threads, the routed tile's views) places the gather stage's two valid flags of the southern leg, ``u_egress.hub_west_valid`` and ``hub_east_valid``, by script halfway along the trip from the farthest of their four collection registers to the output valid register, measured along the L (``flow/llr_top/place_pipeline.tcl``); they stand in the south strip at x 786.8 and 840.3 um. Under ideal clocks, on placement estimates:

::

    setup at SS  WNS -1.5 ps, TNS -11.6 ps
    LLRs, gather to output, valid   +7.7 ps (1 endpoint)
    every trip of the L met; the worst stage the hub to the tiles, +1.3 ps

against WNS -131.3 ps on that one endpoint in ``top_place_18``. The flags' trip from the collection registers now runs about 680 um with its AND, and the trip on to the output register about 700 um.

Equal-length clock tree
=======================

``flow/llr_top/cts.tcl`` with a new trunk, in a scratch copy of the flow on ``top_place_19``, 3 threads, 50 minutes (run ``top_cts_10``). From the root buffer at the ``clk`` pin, each leg of the L carries an equal-length binary tree: the root drives the centre of the leg, each node the centres of the two halves of its segment, down to leaves of at most 120 um, with a ``BUFx24`` repeater every 60 um. The west leg is 740.4 um and the east leg 817.2 um long, each with four levels and eight leaves: 63 tree buffers in all. Register regions and tile clock pins take their tap off the nearest leaf; a tile's tap is moved up the tree when its registers, through the tile's insertion delay, would be clocked later than the latest register region; the pads then balance the taps as before.

Before the tree builder, on estimated parasitics at SS, the leaves' outputs arrived at 592.0 to 598.2 ps on the west leg and 620.9 to 624.5 ps on the east leg, about 38 ps a stage, against 807 ps at the far end of the padded spine. After the tree builder the taps' mean leaf arrivals were 697.1 to 972.4 ps; the latest is the hub's largest register region, whose tree below the tap has five levels, so no tile tap was later and none was moved up. Three rounds added 305 pads and brought the taps to 979.7 to 1,001.0 ps. After repair, on placement estimates:

::

    setup at SS  wns    -73.5 ps  tns    -6299.3 ps
    hold at FF   wns   -117.3 ps  tns   -40119.0 ps
    worst hold in the core clock  +4.3 ps
    cells 84,579 (and 9,944 taps), 1,258 clock buffers, SLVT 18.0%

Against ``top_cts_8`` (the padded spine with taps of 120 um, on ``top_place_18``, which differs from ``top_place_19`` only in the two flags), setup is -73.5 ps against -125.9 ps, TNS -6.3 ns against -11.9 ns, and the worst hold in the core clock +4.3 ps against -24.2 ps. The hold that fails is in ``pclk``, on the APB registers' scan inputs, where the locked hold uncertainty of ``pclk`` is 200 ps: hold repair found 3,366 failing endpoints, inserted 124 delay cells and stopped (``RSZ-0064``), as in every build before. The worst setup path runs from tile 0's ``map_data[4]`` to the hub's ``capture_map[4]``: 331 ps out of the tile and 636 ps of repeaters across the southern leg, launched at 812 ps and captured at 850 ps, with the 5% derates on about 800 ps of clock at each end that the two share only at the root. The tree is adopted in ``flow/llr_top/clock_trunk.tcl`` (commit bc2e171). The insertion of about 1,000 ps at SS is larger than the padded spine's 830 ps; the tree's own 600 ps and the hub's five-level region tree set it.

The make-built clock tree with the padded spine on ``top_place_19`` (``top_cts_9``) was stopped in its setup repair to free the cores for this trial.

Detailed route, bounded
=======================

The detailed-route stage was run again on ``top_route_5``'s global route (the chain of ``top_cts_6``, placed with the early views), with its last iteration set to 8 (``route_end_iter`` in ``flow/llr_top/settings.tcl``, commit 609252d), 12 threads (run ``top_route_6``). It took 2 hours 3 minutes; the router's violations after each iteration:

::

    iteration   0       1      2     3     4     5     6     7     8
    violations  24,744  3,830  2,818  387  184   153   151   151   137
    minutes     42      49     15    7     2     2     2     2     2

The last three iterations gained 16 violations in 6 minutes. The 137 left are 41 shorts, 46 end-of-line keep-outs, 21 spacing, 15 end-of-line and 14 cut-spacing violations, 39 of them on M7 and 45 on M6 and its vias; where they lie against the global route's overflow was not examined. On the routed database's parasitics the stage report gave setup -449.7 ps at SS (TNS -90.9 ns) and hold -109.0 ps at FF (TNS -53.0 ns), 85,421 cells. The worst setup path is the clock-gating check of a copy of the core's copy gate that repair had cloned (``clone_1_u_control.u_copy_gate.u_icg``): its clock comes through a clone of a tap buffer (``clone_1_clk_tap_15_0_gated``) driven straight from its branch buffer, while the launching register's tap (``clk_tap_15_0``) comes through 21 pads, so the gate's clock arrives about 500 ps before the launching register's, and the enable comes from the core reset register through seven wire buffers. The repairs in the stages after the tree may not touch the clock network; that is to be checked in the flow before the next route.

Final stage, GDS and sign-off
=============================

``flow/llr_top/final.tcl`` on ``top_route_6``'s routed database (fill in every threshold flavour, supplies, the check that every signal net has wires, the database, DEF, netlist and parasitics) and the GDS with the tile's ``9_swap.gds`` took about 6 minutes; the picture is ``runs/top_route_6.png`` (``flow/llr_top/image.tcl``, tiles drawn solid). The final stage and ``signoff run signoff/llr_top.toml --record -j 8`` after it were run three times; the first two attempts were stopped once a fault of the flow showed, which was then mended in the flow before the final stage was run again:

- ``top_signoff_1``: the final stage stopped on unconnected supply pins of the chain-hop repeaters, which are marked do-not-touch from placement on, and ``global_connect`` skips such cells; the final stage now takes the mark off first. The gate-level simulation then could not read the final netlist, since the clock trunk had named each net after the buffer that drives it and Verilog keeps one name space for both (904 nets renamed); and the ``structure`` check found the trunk's root undriven, since the ``clk`` port sat on a net ``clk_pin``, to which the netlist writer gives an input port no assignment. The trunk now names its nets apart and leaves the port on its own net, and the final stage renames both kinds of net for databases built before. The same check listed six APB data bits as constant outputs and six as unread inputs; the interface description leaves them unused in every register, and the configuration lists them with that reason.
- The second run traced LVS and found tiles 8 and 10, the mirrored ones, one tile width off in the GDS: the stream script passed the tile's LEF by a relative path, which KLayout's DEF reader takes from the DEF's folder, so it made the tile a dummy of no size. The script now passes whole paths and fails on a missing one; a KLayout script that called ``sys.exit`` had also ended with status 0, and failures now end it with status 1 (seen on a missing LEF and on a tile without its GDS). The ``rtl`` check found 28 registers unmatched behind unit 0's mantissa index registers, which synthesis folds into the read of the constant mantissa table; they are listed under ``[[retimed]]``.
- ``top_signoff_2``, on the mended GDS (flow and configuration at commit 72ab671):

::

    PASS  lock, design, size, bench, structure, coverage, gatesim, grid, mutants, placement, parasitics, corners, power
    FAIL  equiv        macros: the tiles' 48 scan_in pins differ from the synthesised netlist
    FAIL  rtl          registers: 28 (table_word, inverse_pipe); macros: the tiles' 48 scan_in pins
    FAIL  crossings    5 APB registers that end a scan chain, to scan_out
    FAIL  macros       lef/llr_tile: 11 differences from the LEF that the layout was made with (obstructions M1-M5)
    FAIL  electrical   slew: 67 pins over at SS, worst 1.94 ns on clone_1_clk_tap_15_0_gated/A; port_buffers: 10 ports
    FAIL  slack        setup -342.3 ps at SS (1,115 endpoints), hold -115.5 ps at FF (1,291), APB outputs -82.5 / -90.6 ps
    FAIL  lvs          16 shorts
    FAIL  ir           VDD 4.40% at tile 8, VSS 6.30% at tile 5 (at most 2.5%)
    FAIL  drc          31: 12 of M6.S.2, 8 of M7.S.2, 11 of V6.S.1-2-3 (1,172 windows, 7,117 s)
    FAIL  routing      138 rule violations, 137 at the south-west corner of tile 8
    FAIL  clocks       port skew of clk 104.7 ps at SS against 45.2 ps; one clock pin 62.6 ps of slew at TT
    FAIL  constrained  clk to pclk: no bound on the scan paths into ten APB registers' scan inputs
    PASS  sdc, levels, goals; SIGNOFF FAIL, 17 checks passed; power 355.85 mW

The crossings are APB registers that end a chain stitched by location and so drive ``scan_out``, which the functional constraints time against ``clk``. ``scan_out`` is undefined outside shift mode, and the configuration now lists these paths as scheme other, ahead of the qualified APB data that took them; ``signoff run --only crossings`` on the same top then passed 9 of 9. The tiles' scan inputs in ``equiv`` and ``rtl`` cannot be declared: ``[[inserted]]`` ports takes only the top's own ports, and a trial with ``u_tile_*/scan_in*`` stopped with "matches no port of the final netlist". They stand in ``signoff/pending`` as a ``tool:`` row, with the tiles' own equivalence checks (scan_en = 0) and the top's scan shift simulation as the stand-ins.

The project's own checks on the same databases (``flow/signoff.sh``'s steps, run one by one):

::

    scan shift      PASS tile: 4 chains of 868 to 869 flops, 1,739 random bits each
                    PASS top: 16 chains of 3,202 to 3,203 flops, 6,407 random bits each (Verilator)
    SLVT share      PASS tile 28.0% of 53,667 cells; top 18.6% of 85,409 cells
    utilization     PASS tile 58.1% at the floorplan
    bench figures   PASS latency 19 cycles, throughput 48.000 symbols a cycle
    clock targets   PASS tile 26.4 / 25.0 / 25.6 ps; FAIL top clk 314.4 / 250.1 / 212.6 ps, pclk 69.5 / 56.5 / 49.8 ps
    flat, func SS   setup -589.0 ps (2,406 endpoints), hold -14.4 ps; through the tiles' pins setup -216.7, hold +4.9
    flat, func FF   setup -143.5 ps, hold -109.0 ps (1,399 endpoints); through the tiles' pins setup -26.4, hold -30.0
    flat, shift SS  setup -82.5 ps (17 endpoints), hold -14.5 ps; through the tiles' pins +4,202.0 / +4.9
    flat, shift FF  setup +328.5 ps, hold -96.8 ps (610 endpoints); through the tiles' pins +4,341.7 / -30.0

Flat timing finds a hold miss of 30.0 ps through the tiles' pins at FF that the Liberty views, timed as given, do not show; the tile's own hold margin of 0.4 ps leaves nothing for it.

The make-built chain with the equal-length tree
===============================================

``make top-global-route`` with the flow at commit 8196302 on ``top_place_19`` rebuilt the clock tree (``top_cts_11``, 4 threads, 50 minutes) with the trial's result again (setup -73.5 ps, TNS -6.3 ns, hold -117.3 ps), and its global route (``top_route_7``) ended its ten rounds with 1,028 units of overflow, over the stage's limit of 1,000, so the stage stopped without a database. By place, 651 units lie in the eastern leg's west strip (x 776 to 879 um) and 351 over the eastern tiles and their channels; M3 holds 343, M5 330 and M7 247. The distribution registers halfway had already raised the overflow in that strip in ``top_place_17``. That strip is the next thing to mend before the top's detailed route.

All 31 DRC violations and 137 of the 138 rule violations of the routed database lie at the south-west corner of tile 8 (x 877 to 883 um, y 135 to 138 um), where the hub's registers meet the first eastern tile; the other is at (859.3, 166.9) um in the eastern leg's west strip. The detailed router's last iterations could not clear that spot. Where the 16 LVS shorts lie was not examined. The paths that the ``constrained`` check finds unbounded run from the core clock into APB registers' scan inputs, where scan chains pass between the two clocks (not traced further); they want a bound or a reasoned exception in the functional constraints.

The global route of ``top_cts_11`` was repeated in a scratch folder at 6 threads and kept despite its overflow (``top_route_8``, 24 minutes): 1,035 units, of which 603 in the eastern leg's west strip (x below 879 um, above the hub), 300 over the eastern tiles and their channels, 118 in the hub and 14 in the southern leg. A congestion picture was asked of the GUI in the same session and came out empty, since its heat map was not populated.

Read from that run's congestion report, the 477 overflowing global-route cells of the eastern leg's west strip carry, besides repair buffers' nets, mostly the statistics chain's buses into the hub: ``u_stats.east_sqerr`` (1,024 cell crossings), ``west_sqerr`` (950), ``east_sum`` (870), ``west_sum`` (696), ``east_count`` (481) and ``west_count`` (291), against 118 for the dividers and a few dozen for the clock. Those buses, not the sample trips, are what the strip has to make room for next.

The eastern chain segment's buffers at the strip's foot
========================================================

Tile 8's ``stat_out`` pins lie along the whole western edge of the tile, facing the eastern leg's west strip, and tile 7's along its eastern edge facing the hub; the statistics hub adds the two segments' outputs bin by bin (``top_stats``, ``seg_*``). Left to global placement, those adders and their registers stood between the two tiles' pins: in the database of ``top_cts_11``, 421 of the hub's cells stood in the strip above y = 160 um, so the western segment's wires ran up the strip and the sums came back down, on top of the 640 wires of the eastern segment that the strip is budgeted for. ``flow/llr_top/place_pipeline.tcl`` now inserts a buffer (``chain_east_*``, ``BUFx2``) on each of tile 8's 640 chain outputs and fixes it in the hub's north-west corner, 16 columns at x 860.6 to 876.9 um, one in every second row at y 110.4 to 131.5 um, the wires from the highest pins in the highest rows; the buffers are in the slot map and kept through repair. The adders then stay in the hub.

``make top-place`` at 134ab18 (run ``top_place_20``, 4 threads): no cell of the statistics hub stands in the strip above y = 160 um. Under ideal clocks on placement estimates setup is -39.5 ps with TNS -235 ps, the worst path being the bounded crossing from the APB command code into a bin's update loop; the trips are all met. The global route of this placement (``top_route_global_14``, ``flow/llr_top/congestion.tcl``) left 397 units of overflow, 159 in the west strip, 110 over the tiles and 72 in the hub, against 604 units and 299 in the west strip for ``top_place_17``.

The same commit changes three more things, each from a finding of ``top_signoff_2`` or ``top_cts_11``:

- The functional constraints no longer cut the scan links from the core clock into the APB registers' scan inputs, which the ``constrained`` check found unbounded. The APB registers' scan inputs are set apart from the others: a link between two APB registers is timed in the APB period, and a link from the core clock, through a lockup latch, is bounded by one APB period with ``set_max_delay -ignore_clock_latency`` and has no hold check, as between unrelated clocks. The lockup latches' setup cut now reaches only the core clock. With ``scan_en`` low those links carry no data.
- Setup repair runs without gate cloning: in ``top_cts_11`` it had cloned the clock-gate tap buffer of region 7_0 and the copy command's clock gate twice each, and on the padded spine a clone of a tap had driven 1.94 ns of slew at sign-off. A first attempt marked the clock gates and every buffer on a clock net do-not-touch (``top_cts_12``); ``repair_design`` then stopped, since it could no longer buffer the net into a clock gate's enable (``RSZ-3006`` on ``u_control.copy_enable``).
- Hold repair stopped in ``top_cts_11`` with 124 buffers (``RSZ-0064``) at -117.3 ps, every failing endpoint a scan input in pclk, whose locked hold uncertainty is 200 ps. After ``repair_timing -hold``, each scan input still short of 10 ps gets delay cells (``HB4xp67``, about 35 ps each at FF) in front of it alone, with ``insert_buffer -load_pins``; a second hold repair then takes the rest.

``make top-cts`` at 134ab18 (run ``top_cts_13``, 4 threads, 21 minutes): the taps' mean leaf arrivals after padding 938.3 to 956.5 ps at SS. Hold repair inserted 220 buffers and stopped again; the scan-input padding found 876 pins short and cleared them in one round with 1,982 delay cells; the second hold repair resized 25 cells. On placement estimates with propagated clocks:

::

    setup at SS  WNS -72.2 ps   TNS -9,093 ps
    hold at FF   WNS -53.8 ps   TNS -90.5 ps   (14 endpoints: apb_pslverr and APB read data outputs)
    cells        86,377 (and 9,944 taps), 1,334 clock buffers, SLVT 17.3%

    samples, input to distribution      +40.3 ps
    samples, distribution to feed       -44.7 ps     7 of   396 endpoints
    LLRs, collection to gather          -34.7 ps    43 of   580
    tiles to the hub                    -65.3 ps    72 of   796
    hub to the tiles                    -56.2 ps     6 of 1,968

The hold misses left are the APB outputs against their zero minimum output delay under the 200 ps hold uncertainty; the setup misses are on the trips across the L, as in ``top_cts_11``.

``make top-global-route`` on ``top_cts_13`` (run ``top_route_9``, 4 threads): ten rounds in about 30 minutes with 517 units of overflow (M3 160, M5 153, M7 71, M6 54, M2 44, M4 35), under the stage's limit of 1,000, against 1,028 in ``top_route_7``. Read from its congestion report by place: 219 units in the west strip (583 in ``top_route_7``), 70 at tile 8's western edge, 77 in the hub, 45 over the eastern tiles, 55 in the eastern channels and 49 in the southern leg.

On the global route's parasitics, after the stage's slew repair, setup is -307.1 ps (TNS -34.0 ns) and hold -49.3 ps. The worst paths run from the hub's entry valid register (``u_resolve.entry_valid``) to tiles 0 and 1, about 880 um along the south strip in one cycle: after the clock tree the trips from the hub to the tiles stood at -56.2 ps on placement estimates. Read from the global route's guides, seven of the nine repeater stages of that trip, each about 110 um long, run 76 to 119 um of their length on M2, the most resistive of the signal layers, and their stages take 58 to 132 ps at SS. The trips across the L want their long wires kept to M4 and above (a layer range or a rule for those nets) before their timing on routed parasitics can hold; that has not been done.

``make top-route`` on ``top_route_9`` (run ``top_route_10``, detailed routing at 12 threads, 1 hour 46 minutes, the machine also running the scratch drop analyses of ``runs/top_power_grid.rst`` for part of it): the router's violations after each of its nine iterations were 24,642, 3,560, 2,611, 218, 111, 74, 64, 64 and 60, against 137 left on the padded spine's chain (``top_route_6``). Of the 60, 58 lie at the south-west corner of tile 8 (x 879 to 884 um, y 136 to 138 um), the spot where the earlier route also left its violations: shorts on M2 to M7 and end-of-line keep-outs, where the hub's channel below tile 8 meets the west strip and the tile's lowest chain-output pins start about 1 um above its corner. The other two are at (859, 165) and (68, 8) um. On the extracted parasitics:

::

    setup at SS  WNS -333.9 ps   TNS -64,409 ps
    hold at FF   WNS  -86.8 ps   TNS -28,532 ps
    cells        86,724 (and 9,944 taps), 1,334 clock buffers, SLVT 17.2%

The worst setup paths are the second sample trip of tile 11, from its distribution registers in the south strip to its feed registers about 450 um north (-333.9 ps), and the LLR trip of tile 0 from its collection registers to the gather registers in the hub (-258.5 ps). The worst hold paths run from ``sample_valid`` to the input valid registers (-86.8 ps) and from the APB address to the APB read data outputs (-56.4 ps). Neither setup nor hold has been repaired on routed parasitics.

Resistance-aware global route
=============================

The global-route stage was repeated in a scratch copy of the flow at 134ab18 on the same clock-tree database (``top_cts_13``), with ``-resistance_aware`` added to ``global_route`` (run ``top_route_11``, 4 threads, about 50 minutes beside the detailed route and the sign-off run): 515 units of overflow against 517, and after the stage's slew repair, on the global route's parasitics, setup -237.7 ps with TNS -22.2 ns against -307.1 ps and -34.0 ns, hold -49.3 ps as before. The worst paths are the same trips from the hub to tiles 0 and 1 (entry valid -237.7 ps, table load -189.9 ps). The option is adopted in ``flow/llr_top/global_route.tcl``; the routed top of ``top_route_10`` was built without it.

Sign-off of the make-built top
==============================

``make top-final`` at 134ab18 (run from a checkout of that commit, with the same build folder) wrote the final database, the GDS (with the tile's GDS streamed again), the picture (``runs/top_route_10.png``) and the clock report. ``signoff run signoff/llr_top.toml --record -j 8`` on it (run ``top_signoff_3``, from that checkout, where no lock folder lies beside the repository, so its lock check reported N/A) ended in SIGNOFF FAIL with 16 checks passed, in 2 hours 31 minutes. Its checks:

::

    PASS  size, design, bench, structure, coverage, gatesim, mutants, grid, crossings (9 of 9), power,
          parasitics, corners, placement
    OPEN  equiv, rtl     the tiles' 48 rewired scan inputs (tool: row); rtl also the 28 registers of the
                         mantissa table, as before
    OPEN  lvs            15 shorts, four of the five named involving the eastern chain buffers' nets
    FAIL  macros         only the pending row of the tile's early LEF, which no longer fails: row removed
    OPEN  electrical     46 pins over the slew limit at SS (worst 498.6 ps), 12 ports with no buffer
    OPEN  slack          setup -333.9 ps at SS (1,303 of 19,220 endpoints), hold -62.3 ps at FF, minimum
                         pulse width -107.3 ps at one lockup latch's clock pin
    PASS  exceptions, sdc
    FAIL  constrained    only the pending row of the unbounded scan links, which no longer fail: row removed
    OPEN  clocks         port skew of clk 116.6 ps at SS (396 of 973 port registers over 45.2 ps); 74 clock
                         pins over 60 ps of slew at TT, worst 484.4 ps at one lockup latch
    OPEN  ir             VDD 3.66% (25.6 mV at a hold buffer at the south strip's west end), VSS 4.63% (32.4 mV
                         at a clock buffer in the hub), with the former grid
    OPEN  routing        61 rule violations in the routed database, 59 of them at tile 8's south-west corner
                         (x 875 to 884 um, y 135 to 139 um), 41 naming an eastern chain buffer's net
    OPEN  drc            5 violations in the 1,172 windows that the deck ran (2 of M6.S.2, 2 of M7.S.2, 1 of
                         V4.S), all at that corner
    FAIL  levels         the tile's GDS was streamed again by make top-final, since flow/stream.py had changed
                         since the tile's sign-off run, and no run of the tile had judged the new GDS
    PASS  goals; SIGNOFF FAIL, 16 checks passed; figures in runs/signoff.csv from --record

The tile's sign-off was then run again on the GDS that ``make top-final`` had streamed (``signoff run signoff/llr_tile.toml --record -j 12``, run ``tile_signoff_11``, 22 minutes): SIGNOFF PASS, 26 checks passed, the same figures. ``signoff run signoff/llr_top.toml --only levels`` on the same top afterwards passed 1 of 1, so the ``levels`` failure of ``top_signoff_3`` came from the order of the runs, not from the design.

``crossings`` and ``constrained`` pass on the routed top; the bounded scan links into the APB registers were what ``constrained`` had asked for. With the former grid the worst drop now lies in the top's own cells rather than at a tile, which the scratch grid estimate of ``runs/top_power_grid.rst`` did not cover. Flat timing finds a hold miss of 61.2 ps at FF through the tiles' pins, which the tile's own 0.4 ps margin cannot cover. The project's own checks on the same final database (the steps of ``flow/signoff.sh``, run one by one):

::

    SLVT share     PASS top 17.2% of 86,712 cells
    clock targets  FAIL clk port registers 315.7 / 245.4 / 202.2 ps at SS / TT / FF; pclk 68.4 / 54.8 / 47.8 ps
    scan shift     PASS tile 4 chains of 868 to 869 flops; top 16 chains of 3,202 to 3,203 flops, 6,407 random bits each
    flat, func SS  setup -333.9 ps (2,588 endpoints), hold -50.2 ps; through the tiles' pins setup -229.3 ps, hold -8.7 ps
    flat, func FF  setup met, hold -61.2 ps (672 endpoints); through the tiles' pins hold -61.2 ps
    flat, shift SS setup -59.0 ps (19 endpoints, APB outputs), hold -22.6 ps; through the tiles' pins hold -8.7 ps
    flat, shift FF setup met, hold -61.2 ps (449 endpoints); through the tiles' pins hold -61.2 ps
