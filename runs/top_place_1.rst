=======================
Top, first placement
=======================

``make top-place`` on commit 8e5fee7's flow, with the RTL of commit 3f42a60 (two register stages on each trip across the L), a stand-in abstract of the tile (101.952 x 101.52 um, pins as the tile's floorplan puts them), 4 threads. No tile Liberty existed, so no path into or out of a tile was timed.

Outline: an L-shaped die polygon of 992.3 x 561.6 um with a notch of 852.3 x 438.5 um. Tiles 0 to 7 in R0 along the southern leg, 4.32 um channels, the hub of 140.0 x 131.8 um at the corner, tiles 8 to 11 in MY, R0, MY, R0 above it. South strip 19.44 um, side strips 19.01 and 18.98 um.

.. image:: top_place_1.png

Timing, func mode, ideal clocks, placement parasitics:

::

    setup at SS: WNS -723.1 ps, TNS -169436 ps
    hold at FF:  worst -179.3 ps
      LLR collection to the north end              -723 ps
      samples, west end to the tiles                -316 ps
      branch resolution in the hub                  -313 ps
      table derivation to the broadcast registers   +271 ps

Global route at 70% of each layer's tracks overflowed by about 222,500 (M2 26,459, M3 14,986, M4 18,483, M5 61,594, M6 73,264, M7 27,748), over the tiles 13,209, in the west strip 8,635 and in the south strip 7,182. M7 was only 18% used. Placement repair added 16,275 buffers, and 390 slew violations remained where repeaters on straight lines across the notch were legalized far from their route.

Diagnosis. The trips' pipeline registers were left to the placer, which does not put a register halfway along a 1.3 mm route, so the second stage on each trip gained little. The long buses crowd M6 while M7 stays free, and the strips' lower layers carry the repeaters' pins. The hub's resolve path was not read yet.

Next attempt: place the trip registers from the data flow (feed and collection beside each tile, distribution and gather halfway along the route), keep repeaters out of the notch, steer north-south buses onto M7, and read the hub's resolve path. The hold figure is the 200 ps ``pclk`` hold uncertainty against ideal clocks and is not judged before the clock tree.
