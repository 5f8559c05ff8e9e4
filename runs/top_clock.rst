==========================================
Top placement with the tile's views, trunk
==========================================

The top was placed with the routed tile's views (``build/llr_tile``, from ``tile_eco_1``) and its scan chains, and taken through the clock tree for the first time. All runs are ``make top-place`` and ``make top-cts`` on the commits named, at 4 threads.

Placement
=========

The first placement with the views (``top_place_8``) stopped in setup repair at -342.1 ps on 2,149 endpoints, worst ``u_tile_0/table_inv_var[17]``. The table bus runs from the broadcast registers at the corner to all twelve tiles, up to 870 um to tile 0. It is held on the bus for eight cycles and a tile writes its copies two and seven edges after the broadcast edge (specification, Table refresh), so the constraints now give it two cycles, with the reason beside the exception. The scan inputs of the top's flip-flops and the tiles' ``scan_in`` lost their setup check in func mode for the same kind of reason: with ``scan_en`` held low no scan flip-flop takes SI.

The second placement (``top_place_9``) ended at -130.6 ps (30 endpoints, worst ``u_tile_0/entry_valid``). That figure was too pessimistic on the paths into the tiles. Under ideal clocks the timer already takes the tile's minimum insertion delay off its clock pin when the tile captures:

::

       0.0  903.3   clock network delay (ideal)
    -146.5  726.8   macro clock tree delay
      26.1  752.9   library setup time
              59.3   slack (MET)

but not when the tile launches (``u_tile_0/map_data[7]`` leaves 147.9 ps after the edge). The negative latency of 182.7 ps that the placement had put on the tiles' clock pins therefore counted the insertion twice on the way in. It is now a late latency only, which a setup check uses on the launching side. With it the entry state to tile 0 has +52.1 ps and the map from tile 0 +152.6 ps on the same placement.

Clock tree
==========

The tree builder alone (``top_cts_1``, stock H-tree with sink clustering) spread ``clk`` over more than a nanosecond:

::

     363.60         network latency u_stats.g_divider[0].odd_sum[1]$_DFF_P_/CLK
            1409.40 network latency u_egress.llr_data[416]$_SDFF_PP0_/CLK
    ---------------
     363.60 1409.40 latency
            1045.80 skew

Its H-tree spans the L's bounding box, notch included (normalized sink region 744 x 405 um), with six buffers in a row on some branches and single repeater stages of 336 ps. The tiles' clock pins arrived at 700 to 1,027 ps, so the tiles' registers (182.7 ps later again) did not line up with the hub's at 690 ps. Setup after repair was -327.8 ps and hold -190.2 ps. Spacing buffers every 60 um on the tree (``-distance_between_buffers 60 -branching_point_buffers_distance 60 -balance_levels``) gave the same spread (394 to 1,454 ps).

``flow/llr_top/clock_trunk.tcl`` now builds the trunk that the plan asks for: a spine from the ``clk`` pin west to tile 0 and east and north to the north band, tap buffers for the registers of each 60 um region and for each tile's clock pin, the tree builder below the register taps and behind the clock gates only (``-clk_nets``), and delay buffers ahead of the taps until all mean leaf arrivals agree, the tiles' through their own insertion delay. Three trials on the same placement:

.. list-table::
   :header-rows: 1

   * - spine
     - mean leaf arrival before padding (ps)
     - after padding (ps)
     - pad buffers
   * - BUFx16f every 60 um, taps on the spine nets
     - 78 to 994
     - 967 to 1,002
     - 1,130
   * - BUFx24 every 120 um, a branch buffer beside each spine buffer
     - 89 to 1,078
     - 1,066 to 1,087
     - 1,186
   * - as above, trunk nets marked as clock nets
     - 87 to 891
     - 887 to 907
     - 976

In the first two the new nets were signal nets, so the estimate gave them the signal wire model (94 ps for one 120 um stage against 71 ps with the clock model on M5). The pads are BUFx2 stages of about 19.6 ps at SS.

A first run of the trunk through ``make top-cts`` showed a gated clock without a tree: the placement's drive-buffer step had put a BUFx12f behind the broadcast registers' clock gate, whose net then reached 464 flip-flops through 876 ps of wire, and the tree builder, given the gate's own output net, built nothing past that buffer. The step now leaves nets driven by clock gates alone.

With that fixed, ``make top-cts`` at commit 43b0945 (placement ``top_place_10``: WNS -31.9 ps, TNS -155.1 ps under ideal clocks, all trips met, the worst a divider in the hub) gave ``top_cts_2``:

::

    clock taps, round 0: mean leaf arrival 86.7 to 891.1 ps, 18.0 ps a pad stage
    clock taps, round 3: mean leaf arrival 884.6 to 904.9 ps, 19.5 ps a pad stage

     431.80         network latency u_control.tile_rst_n[6]$_DFF_P_/CLK
             981.52 network latency u_broadcast.table_threshold[49]$_DFF_P_/CLK
    ---------------
     431.80  981.52 latency
             549.71 skew

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - setup at SS after repair (ps)
     - hold at FF after repair (ps)
     - clock buffers
   * - ``top_cts_1``
     - tree builder alone
     - -327.8
     - -190.2
     - 1,973
   * - ``top_cts_2``
     - trunk, padded taps
     - -156.4
     - -105.0
     - 1,889 (976 of them pads)

The taps agree on their mean, but within a tap the registers behind a clock gate come late and the plain ones early, so the register-to-register spread is still 550 ps. The worst stages after the tree are the samples' first trip (-110.5 ps), the maps into the hub (-143.0 ps) and the entry states out of it (-81.7 ps). Padding also lengthens the part of the clock path that two registers do not share, and the 5% derates act on all of it.

What is open
============

Each tap should be balanced on its gated and ungated branches separately, and the pads should sit at the spine's branch points rather than ahead of each tap, so that nearby taps share them.

The spine's delay is an estimate (clock wire model on M5). After routing, the spine runs on the upper layers and is faster, while the pads are cells, so the padding has to be checked and corrected on the routed or globally routed parasitics, which no stage does yet. The clock's insertion of about 900 ps at SS is five times the tile's own, and the 5% derates act on the branches that two ends of a long trip do not share.

Gated and plain taps apart
==========================

The trunk now gives the clock gates of each 60 um region a tap of their own, so that padding balances the tree behind the gates and the plain registers apart. On the placement ``top_place_11`` (trips over the tile column, ``top_congestion.rst``), ``make top-cts`` gave ``top_cts_3``:

::

    clock trunk: 13 spine buffers, 37 register taps, 12 tile taps
    clock taps, round 0: mean leaf arrival 99.0 to 861.5 ps, 18.0 ps a pad stage
    clock taps, round 3: mean leaf arrival 850.4 to 873.5 ps, 19.5 ps a pad stage

    setup at SS  wns   -146.4 ps  tns   -45775.1 ps
    hold at FF   wns   -108.0 ps  tns   -41280.4 ps

Setup and hold are within a few picoseconds of ``top_cts_2``, so separating the gated branches was not what limits the top. The worst paths show what does. A map from tile 1 into the hub (-79.7 ps on this path) has a launching clock of 691 ps and a capturing clock of 737 ps after the edge, and the two share only the root buffer, so the 5% derates count on almost all of both. Padding is most of each: ten pad stages ahead of tile 1's tap, and fifteen ahead of the hub tap, whose first pad alone takes 182 ps at SS because it is the far end of a branch net that feeds every tap of the hub over long wires. A hold path from tile 7 into the statistics hub has 23 pad stages on the launching side.

What follows from this: the pads should be few and shared, the first stage after a branch buffer should be strong enough for its wire, and the trunk's own delay (about 76 ps for each 120 um stage at SS on the M5 estimate) should come down, since every picosecond of clock that two ends of a trip do not share costs a tenth of itself in derates. The trips that fail after the tree are the maps into the hub (-138.0 ps), the samples' first trip (-85.5 ps) and the table and entry states out of the hub (-83.3 ps); inside the hub the worst is a divider at -137.7 ps after repair.

A strong first pad
==================

The first pad of each tap is now a BUFx6f beside its branch buffer, which drives the wire to the tap, in place of a BUFx2 at the tap's end of that wire. On the placement with the signed-off tile (``top_place_12``), ``make top-cts`` at commit 1fa7177 gave ``top_cts_4``:

::

    clock taps, round 0: mean leaf arrival 98.8 to 866.8 ps, 18.0 ps a pad stage
    clock taps, round 3: mean leaf arrival 850.2 to 869.7 ps, 19.6 ps a pad stage

    setup at SS  wns   -133.6 ps  tns   -26400.4 ps
    hold at FF   wns     -5.3 ps  tns      -60.6 ps

Hold went from -108.0 ps to -5.3 ps and setup TNS halved, while the worst setup path, a divider inside the hub, moved from -146.4 to -133.6 ps. The latest tap still arrives at about 867 ps before any padding, so the clock that two ends of a trip do not share is as long as before. The trips after the tree: samples' first trip -74.0 ps, LLR collection to gather -66.8 ps, tiles to the hub -82.6 ps, hub to the tiles -77.1 ps. This run also has the signed-off tile, so the two changes are not separated.

With the hop fix and the signed-off tile
========================================

``flow/llr_top/cts.tcl`` was run on the placement ``top_place_15`` (hop repeaters in the strip of the driving pin, ``runs/top_congestion.rst``) with the views of the signed-off tile (``9_swap``), at 4 threads, as run ``top_cts_5`` (about 40 minutes):

::

    clock trunk: 14 spine buffers, 37 register taps, 12 tile taps
    clock taps, round 0: mean leaf arrival 139.8 to 822.5 ps, 18.0 ps a pad stage
    clock taps, round 3: mean leaf arrival 823.0 to 842.9 ps, 19.6 ps a pad stage

    setup at SS  wns   -101.0 ps  tns   -31957.7 ps
    hold at FF   wns   -110.8 ps  tns   -40539.5 ps

Setup repair took the worst path from -144.6 to -81.3 ps, and the hold repair then cost some of it back. The failing stages are the samples' first trip (-71.5 ps, 96 endpoints), LLR collection to gather (-86.4 ps, 45), the tiles to the hub (-69.2 ps, 82) and the hub to the tiles (-67.1 ps, 8). The hold misses left after repair (-110.8 ps) are scan inputs of the APB registers, where the locked hold uncertainty of ``pclk`` is 200 ps; the repair inserted 263 delay cells and stopped at its margin (``RSZ-0064``). A reading of every register clock pin at SS on the estimate put the core clock's flip-flops at 738 to 888 ps, median 837 ps, so the clock's spread at the flip-flops is about 90 ps while its insertion is about 840 ps, most of which the two ends of a trip across the L do not share.
