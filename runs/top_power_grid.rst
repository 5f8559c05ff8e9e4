=====================
Top power grid sizing
=====================

The routed top of ``top_signoff_2`` missed the top's static drop limit of 2.5%: 4.40% on VDD (30.8 mV at tile 8) and 6.30% on VSS (44.1 mV at tile 5), with the grid of ``flow/llr_top/settings.tcl`` at commit 134ab18 (M6 and M7 straps of 0.288 um every 10.8 um, M8 and M9 straps of 1.6 um every 25 um). That run's own voltage map also puts the top's standard cells up to 32.4 mV on VSS in the hub and 28.6 mV in the south strip, with a mean of 15.5 mV in the south strip, so the whole mesh stood well above ground, not only the joints to the tiles.

Scratch analysis
================

The grid was sized with a scratch OpenROAD script that is not committed and is not a check: the top's floorplan stage (``flow/llr_top/floorplan.tcl``, with the strap settings changed in a scratch copy of the flow) builds the grid around the twelve tiles, the unplaced cells are removed, each tile draws 23.44 mW (its own sign-off run's power), and ``analyze_power_grid`` solves each supply with bumps every 50 um, 16 um wide, and the layer and cut resistances that the ``ir`` check applies (0.38 to 0.40 ohm a square on M6 to M9, 6.3 to 11.8 ohm a cut on V5 to V8). Each tile is one node of the solver. On the grid as it stood this gave 26.7 mV on VDD at tile 8 and 39.0 mV on VSS at tile 5, where the check found 30.8 and 44.1 mV, so the estimate runs about 12% below the check. A variant of the script on the placed database of ``top_cts_13``, with the timer's default activity for the cells, gave 38.9 mV at tile 5; it could not rebuild the grid on a placed database (``ORD-2008`` in ``pdngen``), so the variants were run on floorplans. Worst drop at the tiles, in mV, for each variant (3 threads each, run while the top's detailed route ran):

::

    run          M6 (over tiles)   M7             M8, M9          VDD    VSS
    top_grid_0   0.288 / 10.8      0.288 / 10.8   1.6 / 25        27.5   40.6   (the grid of top_signoff_2)
    top_grid_a   0.288 / 10.8      0.288 / 10.8   2.0 / 6.25      15.6   27.6
    top_grid_b   0.864 / 10.8      0.864 / 10.8   1.6 / 25        14.7   33.6
    top_grid_c   0.864 / 10.8      0.864 / 10.8   2.0 / 6.25       7.5   22.3
    top_grid_d   0.864 / 5.4       0.864 / 10.8   2.0 / 6.25      12.5    6.8
    top_grid_e   0.288 / 10.8      0.864 / 10.8   2.0 / 6.25      12.0   25.6
    top_grid_f   0.864 / 5.4       0.288 / 10.8   2.0 / 6.25      14.1    9.9
    top_grid_g   0.288 / 5.4       0.288 / 10.8   2.0 / 6.25      16.2   13.0
    top_grid_h   0.864 / 5.4       0.576 / 10.8   2.0 / 6.25      12.9    7.7

(width / pitch in um; 2.0 um is the widest strap that the kit allows on M8 and M9; each figure is the worst of the twelve tiles.)

The M8 and M9 mesh and the density of M6 over the tiles decide the drop; the width of M7 adds little. VDD and VSS do not move together: the denser M6 brings VSS from 22.3 to 6.8 mV and VDD from 7.5 to 12.5 mV (``top_grid_c`` to ``top_grid_d``), which these runs did not explain.

``top_grid_h`` was adopted first (commit 20c795b). ``make top-place`` with it (run ``top_place_21``, same placement figures as ``top_place_20``) gave a global route of the placement (``top_route_global_15``) with 892 units of overflow against 397, 418 of them in the west strip (M3 280, M5 111) and 265 over the tiles (M6 67, M7 89). The strips carry only M7 of the changed layers; a likely cause, not examined further, is that the rails' stacked vias up to M7 grow with the M7 strap and take M3 to M5 tracks at each stack. M7 is therefore back at 0.288 um every 10.8 um, and the grid adopted is ``top_grid_f``: M8 and M9 2.0 um every 6.25 um, M6 over the tiles 0.864 um every 5.4 um (a third of the layer over a tile; at the busiest cut of the southern leg, between tile 7 and the hub, 307 wires ran on M6 in ``top_route_global_14``). With this grid, ``make top-place`` at 2b8348e (run ``top_place_22``, placement figures as before) gave a global route of the placement (``top_route_global_16``) with 474 units of overflow against 397 for the former grid: 191 in the west strip, 131 over the tiles (M7 53, M5 34, M6 27), 72 in the hub. The outline and the strip widths are unchanged, and the supply sources on M9 are the same for both grids (``signoff/llr_top.power.toml``: 1,466 points on VDD, 1,295 on VSS).

Scaled by the 12% that the estimate ran below the check, ``top_grid_f`` would give about 15.9 mV (2.3%) on VDD at the tiles, close to the limit. The drop of the top's own cells under the new grid was not estimated: the scratch analysis has no activity for them. Whether the new grid meets the limit is for the ``ir`` check on a top built with it, which has not been run; the routed top of ``top_route_10`` was built with the former grid.
