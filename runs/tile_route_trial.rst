=====================
Tile, routed trial
=====================

The tile's back-end scripts (``flow/llr_tile/4_cts.tcl``, ``5_route.tcl``, ``6_final.tcl``) were developed on a copy of the ``tile_place_2`` database in a scratch folder, 8 threads. This run is a trial of those scripts, not of the project's build: the project's own clock-tree run on ``tile_place_3`` was stopped (``tile_place.rst``), and no GDS, views or sign-off run exist yet.

After the clock tree, timing repair and detailed placement:

::

    setup at SS  wns      1.5 ps  tns        0.0 ps
    hold at FF   wns     10.0 ps  tns        0.0 ps
    clock clk: 3195 registers; insertion delay at SS 223 to 245 ps, skew 22.1 ps

After global and detailed routing (M2 to M5 only), with parasitics extracted from the routed layout:

::

    setup at SS  wns    -31.6 ps  tns     -397.2 ps
    hold at FF   wns      8.0 ps  tns        0.0 ps
    router violations 0
    wire length 280,334 um: M2 24%, M3 36%, M4 35%, M5 3%
    cells 54,468 (1,319 taps, 128,261 fill); LVT 23.8%, RVT 49.0%, SLVT 27.2%
    registers checked: 2644, not at their slot: 0

.. list-table:: clock at the routed trial
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - insertion delay, mean (ps)
     - 216.0
     - 156.4
     - 123.7
   * - skew, port registers (ps)
     - 23.7
     - 25.1
     - 27.4
   * - port registers off the mean (ps)
     - 16.2
     - 14.4
     - 13.8

Routing closed without violations on the tile's five layers, and every scripted register stayed at its slot. Setup lost 33 ps from the tree to the routed parasitics, so the routed tile misses by 31.6 ps (3.5% of the period). The skew at the port registers stays within the kit's limit of 30 ps. SLVT rose to 27.2%, within 32%. Not run on this trial: fill checks, DRC, LVS, IR drop, and ``signoff`` itself.

.. image:: tile_route_trial.png
