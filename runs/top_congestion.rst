==================================
Top global route, sixth placement
==================================

``make top-place`` global route (``flow/llr_top/congestion.tcl``: the track budget's share of each layer, ten rerouting iterations, 4 threads, 1 h 10 min) on the placement ``top_place_6`` (stand-in tile, commit 375c4f2), run ``top_route_global_4``.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1121098        577111           51.48%             4 /  1 / 1751
    M3             1406888        633568           45.03%             1 /  4 / 715
    M4             1288634        728710           56.55%             4 /  1 / 2267
    M5             1230613        631216           51.29%             1 /  9 / 27988
    M6             2283277        987351           43.24%             5 /  1 / 7349
    M7             3680075       1114083           30.27%             1 /  6 / 11417
    Total         11010585       4672039           42.43%            16 / 22 / 51487

The overflow fell from 70,367 (``top_place_3``) to 51,487. By region, from the usage of each gcell:

::

    region                  M2      M3      M4      M5      M6      M7    total
    south strip           1709       0    1837       0    2271       2     5819
    west strip               1     506      16    9357      43    3848    13771
    east strip               0      73       0   18195       2    6961    25231
    over the tiles          24      63     381     336    4946     476     6226

    cut                budget   routed  routed by layer
    tile 7 | hub         1813     1954  M2 428, M3 190, M4 972, M5 94, M6 740, M7 35
    hub | tile 8         1729     2157  M2 98, M3 747, M4 82, M5 815, M6 62, M7 828
    tile 8 | tile 9      1724     1853  M2 148, M3 544, M4 127, M5 835, M6 124, M7 851

The eastern cuts carry about 400 more nets than the track budget counts, and the router keeps the long north-south wires in the side strips on M3 and M5 rather than on M7 over the tiles, which stays 70% free. Along the southern leg the buses stay on M2 and M4 in the south strip next to the tiles' south pins, while M6 over the tiles carries about 500 of its 1,000 tracks at each cut. The track budget closes on paper because it counts M7 and M6 over the tiles, which the router does not take.

A second run lowered the capacity of M3 and M5 in the side strips and of M2 and M4 in the south strip with ``set_global_routing_region_adjustment``. The south strip took the adjustment, but in the side strips the router's resource table showed M3 and M5 at twenty times their capacity (``-2076.59%`` reduction on M5), so the run was stopped and the region adjustments were taken out again. What is left to try: keeping the long buses off M2 to M5 by the layer range of those nets, sending the table in four beats as the plan allows, and widening the side strips within their 20 um limit, which they already reach.

No detailed routing of the top has been run.

Shares of the platform, and the placement with the tile's views
================================================================

The share of M2 to M5 was raised to the platform's 75% (the tile routes clean with it), M6 and M7 staying at 85%. On the stand-in placement (``top_place_6``) the overflow fell only from 51,487 to 47,075, and M5 rose from 27,988 to 35,364. On the placement with the tile's views (``top_place_9``, run ``top_route_global_5``, 48 minutes):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1655670        753509           45.51%             6 /  0 / 1347
    M3             2088344        873690           41.84%             1 /  6 / 249
    M4             1632364        793239           48.59%             5 /  0 / 1243
    M5             1560138        600695           38.50%             0 / 12 / 21740
    M6             2274497        743553           32.69%             4 /  1 / 2294
    M7             3680075        693062           18.83%             1 /  7 / 7770
    Total         12891088       4457748           34.58%            17 / 26 / 34643

    region                  M2      M3      M4      M5      M6      M7    total
    south strip           1321       0    1130       0    1309       2     3762
    west strip               4     137      20    8585      24    2727    11497
    east strip               0       3       0   12991       1    4928    17923
    over the tiles          12      18      74     113     921      83     1221

    cut                budget   routed  routed by layer
    hub | tile 8         1729     2240  M2 119, M3 983, M4 78, M5 765, M6 37, M7 662
    tile 8 | tile 9      1724     1977  M2 164, M3 782, M4 129, M5 865, M6 95, M7 707

A run with 90% of M3 and 85% of M5 gave 36,311, and the alternative global router (``global_route -use_cugr``, stand-in placement) 178,004. M7 carries 19% of its capacity over the whole die. At each eastern cut the strips carry M3 and M5 routes for about 1,750 nets, while M7 over the tile (about 1,270 usable tracks) takes only some 660. The strips hold the 640-wire chain hop beside, by the floorplan's own choice, the trips of the southern tiles' LLRs from the gather registers in the hub to the north end, about 200 a strip. The layer shares cannot move those routes: the fix has to put the long trips' ends, and their repeaters, where the straight line between them runs over the tiles.

Lowering M3 to 60% and M5 to 40% on the same placement (``top_place_10``) to push routes out of the strips gave 43,948: M7 rose from 19% to 26% of its capacity, but M5 still overflowed by 20,485 and M7 by 12,709, and M3 and M6 took 2,395 and 5,197 more. A cross-section through the middle of tile 9 after the 75% run shows the cause, one 0.57 um gcell at a time: in the west strip M3 is at 15 of 16 tracks and M5 at 12 of 12, while over the tile M7 carries 2 to 6 of its 9. The next attempt is on the placement side: the southern tiles' LLR bits leave above the tile column of the eastern leg rather than above the strips, their gather registers sit in the hub below those pins, and the repeaters of these trips go into the channels between the eastern tiles, so that the straight line between a trip's ends runs over the tiles on M7.

Trips over the tile column
==========================

On the placement with the rebuilt tile (commit 8f6322c), a count of the nets that cross the middle of tile 9 showed where the strips' load came from. Of about 1,700 nets, 567 had every pin in a side strip: the LLR trips from the gather registers, which sat in the hub below the strips, to the output registers below LLR pins that stood above the strips (382), the eastern tiles' collection and distribution trips (160), and the repeaters that the legalizer had moved off the tiles into the strips. The floorplan and placement were changed so that these trips keep to the tile column:

- the LLR pins stand above the eastern tile column, in tile order;
- each tile's gather registers are placed straight below its LLR pins, in the hub for the southern leg and in the nearest eastern channel for the eastern leg, and each eastern tile's distribution registers straight below its feed registers;
- the eastern channels are 8.64 um (4.32 um before) and keep their rows, and before each legalization the cells that lie on an eastern tile are moved straight north or south into the middle of the nearer channel;
- the north band is sized for three flops an LLR port over the tile column's width (10.80 um), after a first try at 6.48 um stopped legalization on 211 cells of the output stage.

The outline is now 990.14 x 578.88 um.

.. image:: top_place_11.png

The outline is drawn with the cell density of the placement: the side strips now hold little beside the eastern tiles' trip registers, and the eastern channels carry the repeaters. The placement ``top_place_11`` (``make top-place`` at 4 threads) ended at WNS -35.8 ps and TNS -218.6 ps under ideal clocks, every trip met, the worst path inside the hub's dividers. At the middle of tile 9, 1,571 of the 1,708 crossing nets now have all their pins over the tile column, and 14 have all their pins in a strip. Its global route (``top_route_global_6``, 57 minutes):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1714737        745348           43.47%             6 /  0 / 2250
    M3             2176567        815835           37.48%             1 /  5 / 776
    M4             1691867        798339           47.19%             3 /  0 / 1766
    M5             1619882        604686           37.33%             2 /  8 / 10456
    M6             2313104        725640           31.37%             4 /  1 / 3362
    M7             3710131        805707           21.72%             1 /  6 / 7428
    Total         13226288       4495555           33.99%            17 / 20 / 26038

    region                  M2      M3      M4      M5      M6      M7    total
    south strip           1531       0    1394       0    1613       1     4539
    hub                      9      82       6      65       9      27      198
    west strip               0     538       0    4431       0    2228     7197
    east strip               0       0       0    5691       0    4843    10534
    over the tiles          52     113     126     263    1511     321     2386
    channels, margins      655       1     237       1     227       2     1123

The overflow fell from 34,643 to 26,038, and M5 from 21,740 to 10,456. What is left has two causes, which the router's congestion markers (two-dimensional overflow, before layers are assigned) separate:

- In the side strips the two-dimensional overflow is only about 800, all of it in the west strip next to the hub's top edge, where tile 8's chain hop and the statistics logic that spills out of the hub meet. The rest of the strips' overflow arises when layers are assigned: the strips' M5 and M7 overflow while their M3 keeps spare tracks (no M3 overflow in the east strip). The two-dimensional stage counts the strip's M3, M5 and M7 together and so sends more nets down the strips than the layers take.
- Along the southern leg the south strip overflows on M2, M4 and M6 in two dimensions (5,600). The buses end at the tiles' south-edge pins, so they run along the strip next to the pins, and M6 over the tile row carries only 334 to 565 nets at each cut against about 1,300 tracks. The track budget counted every M6 track over the tiles, but a bus can only use those near the pins without long drops.

Lower shares for the layers that the strips offer in two dimensions were tried on the same placement with three rerouting rounds each (``top_route_global_7``): the shares as above gave 84,721 units of overflow after three rounds, and M2 at 60%, M3 at 50% and M4 at 60% gave 188,415, most of the increase on M6 over the tiles (95,080) and on M2 and M4. Taking capacity from the strips does not move the buses onto M6 and M7; it moves the overflow there.

What is left is the plan's own fallback, the table in beats, which takes nets off every cut of both legs. The table bus carries 120 threshold bits, which each tile copies two edges after the broadcast edge, and 360 bits of means, inverse variances and the LLR factor, which it copies seven edges after. The bus keeps its two-cycle paths if each beat stays on it for two cycles, so three beats fit before the distance copy without moving either copy: the thresholds and 40 distance bits from the broadcast edge, 160 distance bits from the second edge after it, and the last 160 from the fourth, read by the distance copy straight from the bus. The bus narrows from 481 to 161 wires, about 320 fewer at every cut, and each tile keeps 200 staging flip-flops. The ports see no change, since each copy is written at the same edge as before. No detailed routing of the top has been run.

With the signed-off tile
========================

The top was placed again with the tile of ``tile_route_3`` (commit 1fa7177, ``top_place_12``): WNS -22.2 ps and TNS -42.2 ps under ideal clocks, every trip met, 11,799 um2 of cells. The tile's chain pins moved to other M4 tracks with its denser M4 straps. Its global route (``top_route_global_8``, ten rounds) overflowed more than the same placement with the earlier tile:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1717111        738452           43.01%             6 /  0 / 2391
    M3             2177610        794095           36.47%             1 /  5 / 775
    M4             1695389        798110           47.08%             6 /  1 / 1682
    M5             1627700        611793           37.59%             1 /  9 / 12964
    M6             2313816        728422           31.48%             4 /  1 / 3343
    M7             3710131        820494           22.11%             1 /  8 / 10048

The total is 31,203 against 26,038, almost all of the difference on M5 and M7, where the side strips carry the chain hops. Why the hops take more of the strips with the new pin tracks was not examined in this run.

The table in beats, and why the hops stay on M5 and M7
======================================================

Before the RTL change, the placement ``top_place_12`` was routed globally with 320 of the table's 480 data bits taken off (their broadcast registers' fan-out disconnected in a scratch copy), which is the bus that the beats leave (run ``top_route_global_9``, ten rounds, 4 threads, 24 minutes):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1717111        614239           35.77%             4 /  0 / 231
    M3             2177610        560550           25.74%             1 /  6 / 310
    M4             1695389        640143           37.76%             3 /  0 / 94
    M5             1623860        449811           27.70%             1 / 10 / 19003
    M6             2313816        345036           14.91%             3 /  0 / 171
    M7             3710131        558226           15.05%             0 /  6 / 10559
    Total         13237917       3168005           23.93%            12 / 22 / 30368

    region                  M2      M3      M4      M5      M6      M7    total
    south strip             35       0      29       0      22       0       86
    west strip               0     234       0    6357       0    2801     9392
    east strip               0       0       0   12523       0    7664    20187
    over the tiles          18      37      16      80     102      82      335

The narrower bus cleared the south strip (4,539 to 86) and the layers M2, M4 and M6, but the side strips' M5 and M7 did not improve. A gcell-by-gcell reading of the west strip at the channel between tiles 9 and 10 explained why: M5 and M7 were over capacity in almost every gcell column of the strip, while M3 carried about half of its share, and the nets crossing there were the 640 wires of the hop from tile 10 to tile 9, on M5 (329) and M7 (217) and almost none on M3. The global router sets each net's lowest layer to its lowest pin layer. A hop wire has only its two M4 tile pins, so it may use M4 and above, which leaves it M5 and M7 for the run down the strip: about 550 tracks for 640 wires, while the router's first, two-dimensional stage counts the strip's M3 as well and sees no shortage. Detailed routing has no such limit.

Each of the three hops between eastern tiles therefore gets a repeater in the strip for every wire (``flow/llr_top/place.tcl``), whose cell pin lets the wire use M3. Wires that the timing-driven placement has already buffered keep their buffer. The repeaters are kept through timing repair (dont_touch).

Repeaters at the middle of each hop wire
----------------------------------------

The first version put each repeater at the middle of its wire. Two placements were routed globally with it (ten rounds, 4 threads), both with the RTL of the beats (commit 75338d3) and with ``place.tcl`` as it then stood, which was not committed:

- ``top_place_e2`` with interim tile views (abstract and Liberty written from the rebuilt tile's clock-tree database with estimated parasitics, in a scratch folder), run ``top_route_global_10``: total overflow 2,706 (M2 648, M3 55, M4 355, M5 79, M6 1,498, M7 71), of which 54 in the west strip, 1 in the east strip, 1,343 over the tiles and 1,208 in channels and margins.
- ``top_place_13`` (``make top-place``) with the rebuilt tile's views of ``7_eco``: WNS -28.6 ps and TNS -44.1 ps under ideal clocks, 11,193 um2 of cells, 1,773 repeaters inserted and 147 hop wires already buffered; its global route ``top_route_global_11``:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1724047        686904           39.84%             5 /  0 / 831
    M3             2188294        770858           35.23%             1 /  2 / 85
    M4             1700526        690550           40.61%             4 /  0 / 475
    M5             1622259        419409           25.85%             1 /  6 / 101
    M6             2333453        463147           19.85%             4 /  1 / 2014
    M7             3750761        496781           13.24%             2 /  3 / 96
    Total         13319340       3527649           26.49%            17 / 12 / 3602

    region                  M2      M3      M4      M5      M6      M7    total
    south strip             15       0       8       0      10       0       33
    hub                      1      12       0      24       6      11       54
    west strip               4      35       4      19       1      15       78
    east strip               0       0       0       1       0       0        1
    over the tiles          41      15      64      50    1569      42     1781
    channels, margins      770       3     399       0     426       0     1598

.. image:: top_place_13.png

The side strips went from 9,392 and 20,187 units to 78 and 1. What is left is horizontal, 2,300 of the 3,602 units in the gcells at the western edge of the eastern tile column (x 875 to 900 um) next to the channels between tiles 8 and 9, 9 and 10, and 10 and 11, on M6 over the tiles' edge and on M2, M4 and M6 in the channels' western ends. These are the places where the hop wires, the repeaters in the west strip and the channels' repeaters meet; the nets in those gcells were not yet read.

On the global route's parasitics (``top_place_e2``) the hop paths through a middle repeater came out at up to -477.6 ps: 565 ps through the repeater and 267 ps after it, for about 200 um of pin-to-pin length on average (a reading of ``top_place_13``: mean 198 um, 591 of 1,773 repeaters over 150 um), since legalization had moved the repeaters along the strip. Commit dcdf296 therefore put each repeater, a BUFx4f, beside the driving tile pin, where it would drive the long part of the wire. Its placement (``top_place_14``, ``make top-place`` stages run directly in a scratch folder, 4 threads) first stopped at a drive buffer that could not be inserted after a dont_touch repeater (``RSZ-3003``), and, with such drivers skipped, at the second legalization, which could not place 40 repair buffers (``DPL-0036``): 640 repeaters beside the pins of one tile edge crowd the strip there. The repeaters are back at the middle of each wire, as in ``top_place_13``, and the hop delay on global-route parasitics stays open; spreading the repeaters across the strip's width near the driving pins has not been tried.

Repeaters in the wrong strip
============================

A reading of the nets in the overflowing gcells of ``top_route_global_11`` showed the cause of the horizontal overflow at the western edge of the eastern column: the hop from tile 10 to tile 9 had every repeater in the east strip. Tile 10 is mirrored, so its ``stat_out_*`` pins lie on its western edge, 0.12 um inside the tile's outline, and ``place.tcl`` judged the side of the driving pin against the outline's western edge, which sent all 640 repeaters to the other strip. Each of these wires crossed tile 9 or tile 10 twice on M6, the only horizontal layer over a tile, and its repeater sat about 200 um from either pin. The side is now judged against the tile's centre.

With that fix alone, ``make top-place`` (``top_place_15``, 4 threads, tile views of ``8_eco``) ended at WNS -47.7 ps and TNS -66.7 ps under ideal clocks, 1,776 repeaters inserted and 144 hop wires already buffered. Its global route (``top_route_global_12``, ten rounds, 17 minutes):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1724095        615579           35.70%             2 /  0 / 32
    M3             2188294        698656           31.93%             0 /  4 / 148
    M4             1700526        653441           38.43%             3 /  0 / 28
    M5             1622259        384411           23.70%             0 /  5 / 121
    M6             2333453        320231           13.72%             2 /  1 / 25
    M7             3750761        480710           12.82%             0 /  3 / 109
    Total         13319388       3153028           23.67%             7 / 13 / 463

    region                  M2      M3      M4      M5      M6      M7    total
    south strip             15       0      10       0       6       0       31
    hub                      3      25       2      25       2      18       75
    west strip               0     114       0      53       0      36      203
    east strip               0       0       0       0       0       0        0
    over the tiles           3       9      11      43      11      55      132
    channels, margins       11       0       5       0       5       0       21

The overflow fell from 3,602 to 463 units, M6 from 2,014 to 25. On the global route's parasitics under ideal clocks the hop paths no longer appear among the failing stages; the samples' first trip (input registers to the distribution registers, -174.4 ps, 88 of 396 endpoints) and the trips from the hub to the tiles (-161.1 ps, 9 endpoints) do, through chains of BUFx3 and BUFx6f repeaters of about 110 ps a stage on the routed layers, where the placement's estimate had them at +0.3 ps.

Global route after the clock tree
=================================

``flow/llr_top/route.tcl`` on the clock-tree database ``top_cts_5`` (run ``top_route_1``, 4 threads) took the critical tenth of the nets to the upper layers first and ran thirty rounds. Pin access took about 20 minutes, and the thirty rounds about 1 h 55 min, the last ones at several minutes each. It ended with 27 units of overflow, none more than one track over any gcell edge:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1724099        648959           37.64%             1 /  0 /  4
    M3             2188294        732218           33.46%             0 /  0 /  0
    M4             1700526        691468           40.66%             1 /  0 / 13
    M5             1622259        404612           24.94%             0 /  1 /  1
    M6             2333453        341746           14.65%             1 /  0 /  9
    M7             3750761        528895           14.10%             0 /  0 /  0
    Total         13319392       3347898           25.14%             3 /  1 / 27

The stage then stopped, as it was written to, on the router's congestion error (``GRT-0116``), without a database. The nets named in those gcells are mostly tile 6's LLR collection nets, table bus nets and the statistics chain's ends in the hub; their positions were not read. The stage now takes ten rounds, saves the route whatever its overflow, and goes on to the detailed router with up to 1,000 units, which it leaves to that router to mend. A copy of the earlier stage with the router's congestion allowed (``top_route_b``, fifteen rounds) disabled the non-default rule of two clock nets in turn and began a new set of rounds after each, and was still routing globally after 80 minutes.
