==========================================
Tile rebuilt for the IR, rtl and slew items
==========================================

The first full sign-off of the tile (``tile_signoff_1``) failed on four checks: ``rtl``, ``ir``, ``slack`` and ``electrical``. This rebuild from synthesis (``make TILE_BUILD=build/tile_v2 tile-final tile-views`` at commit 7938a78, 8 threads) carries one change for each.

rtl
===

The check named u_distance.square_large_q[0..3] and the 320 bits of the squared-error chain that they feed. ``square_large_q`` was the tile's only unpacked array of 1-bit registers. Synthesis (``read_slang`` with ``--no-implicit-memories``) packed it into one vector with element 0 in the top bit, so the netlist's ``square_large_q[j]`` held symbol 3-j. The check reads the RTL as an array whose word ``[i]`` is symbol i, and paired the registers by their equal names. A simulation of the RTL and the netlist over 20,000 cycles with the same random input gave equal outputs, and the netlist's flag [0] differed from the RTL's [0] in 6,753 cycles and from its [3] in none. A SAT proof of the flag's next state against symbol 3's clamp condition succeeded. The array is now declared as a packed vector, which both readers map alike. The function and the testbench are unchanged.

IR drop
=======

The drop was spread over the whole tile (1.92% worst, 1.13% average), not local. Sign-off's own analysis, run on the placed tile with new grids, showed where it came from: the two-cut V3 arrays at the M3 and M4 crossings and the current running 5.4 um along M3 between M4 straps.

.. list-table::
   :header-rows: 1

   * - M3 straps (width, pitch)
     - M4 straps (width, pitch)
     - worst drop, VDD
     - worst drop, VSS
   * - 0.090 um, 10.8 um (old)
     - 0.120 um, 10.8 um
     - 1.87%
     - not run
   * - 0.162 um, 5.4 um, under the M5 pairs
     - 0.120 um, 8.64 um
     - 0.45%
     - 0.44%
   * - 0.162 um, 5.4 um, under the M5 pairs
     - 0.120 um, 6.48 um
     - 0.35%
     - 0.35%
   * - 0.162 um, 5.4 um, beside the M5 pairs
     - 0.120 um, 6.48 um
     - 0.44%
     - not run

The figures are scaled by 22.55/19.66, since the placed tile lacks the power of 1,464 cells that placement had not yet added; the scaled old grid read 1.87% against sign-off's 1.92% on the routed tile. The third row was taken: the M3 pairs under the M5 pairs stack V3 on V4, and each crossing has six V3 cuts. M5 and the supply pins are as before. The grid takes 6.7% of the M3 and M4 tracks, against 2.8% and 4.4% before, and a global route of the old and the new grid on the same placement gave 45.4% and 47.2% use of M3 and no overflow in either.

Setup, slew and the port buffer
===============================

The route stage now repairs with 10 ps of slew margin and 20 ps of setup margin, and a buffer stands between each ``scan_out`` port and the last flop of its chain.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
   * - placement
     - +1.2
     - -9.1
   * - clock tree
     - +8.1
     - +9.3
   * - global route
     - +1.7
     - +9.7
   * - detailed route, extracted
     - -19.3
     - +7.9
   * - threshold-swap ECO (32 swaps)
     - -0.1
     - +7.9

Detailed routing ended with 0 violations (100 minutes on a loaded machine). The flow's last figure, -0.1 ps on ``stat_in_sum[43]`` into the statistics chain (an input budget of 200 ps, all SLVT), is its own estimate on its extraction. The cells are 53,925 (25.4% SLVT), the routed utilization 67.5%, the clock's insertion 205 ps at SS (mean) with 21.3 ps of skew at the port registers.

Sign-off
========

A first run on the rebuilt tile in its own folder (``signoff run signoff/llr_tile.toml -D tile_build=build/tile_v2``) passed ``rtl``, ``slack`` and ``electrical`` on their own, and failed them only because their pending rows had nothing left under them. With those rows removed, the run of record (``tile_signoff_2``, ``--record``, 6 cores, 36 minutes) gave:

::

    PASS  rtl          6 of 6 items passed, 2034 s
    OPEN  ir           1 of 2 items passed, 2052 s
            fail drop/VDD: 0.55857 % (at most 0.5), 3.91 mV at clkbuf_4_2_0_clk_regs (38.88, 25.11)
    figures: ... power_mw=22.87 period_ns=0.9033 setup_slack_ns=0.012445 hold_slack_ns=0.004893 ...
    SIGNOFF OPEN llr_tile (not signed off): 25 passed; open: ir

.. list-table::
   :header-rows: 1

   * - item
     - ``tile_signoff_1``
     - ``tile_signoff_2``
   * - rtl
     - 324 registers differ
     - pass
   * - static drop, VDD
     - 1.92%
     - 0.559%
   * - static drop, VSS
     - 1.91%
     - within 0.5%
   * - setup slack at SS
     - -3.8 ps
     - +12.4 ps
   * - hold slack
     - +5.7 ps
     - +4.9 ps
   * - electrical
     - 10 slews over, scan_out[3] without buffer
     - pass
   * - power at TT
     - 22.5 mW
     - 22.9 mW

The drop left is local: its worst point is a clock buffer of the tile's tree, where the analysis on the placed tile, which had no tree yet, could not see it.

Sign-off's analysis, repeated on the routed tile with the grid rebuilt in memory, reproduced 3.91 mV on VDD (0.559%) and gave 3.41 mV (0.487%) on VSS. Setting one layer's resistance near zero at a time showed where the 3.91 mV comes from: the 0.018 um M1 and M2 rails between M3 straps (without them 1.47 mV would be left), then M4 with V3 and V4 (0.98 mV), M3 (0.81 mV) and V2 (0.25 mV). The hot buffers are BUFx12f cells of about 31 uW on rows 24.57 to 25.38, fed by M3 straps 1.5 and 3.9 um away. On the same routed tile:

.. list-table::
   :header-rows: 1

   * - change to the grid above
     - VDD
     - VSS
     - M3 / M4 tracks lost
   * - none
     - 0.559%
     - 0.487%
     - 6.9% / 6.5%
   * - M4 every 4.32 um
     - 0.471%
     -
     - 6.9% / 10.0%
   * - M4 0.216 um wide
     - 0.500%
     -
     - 6.9% / 9.4%
   * - M3 0.162 um every 2.7 um
     - 0.374%
     - 0.309%
     - 13.4% / 6.5%
   * - M3 0.090 um every 2.7 um
     - 0.486%
     -
     - 8.0% / 6.5%
   * - M3 0.090 um every 2.7 um, M4 every 4.32 um
     - 0.384%
     - 0.337%
     - 8.0% / 10.0%
   * - the same with M4 moved by half a pitch
     - 0.406%
     -
     - 8.0% / 9.6%

The last but one keeps about 0.4% when the tree's buffers move against the straps, as they will in a new placement, so it is the next grid. A trial build with it (``tile_place_7``, in its own folder) passed the floorplan, and placement then stopped:

::

    [WARNING DPL-0004] Placed in rows check failed (16).
    [ERROR DPL-0033] detailed placement checks failed.

The 16 cells are scripted chain registers along the east edge (``u_stats.stat_sqerr_q[110]``, ``u_stats.stat_sum_q[53]`` and others). The slot script keeps cells with M2 pins out from under the M3 straps' vias, and with a strap pair every 2.7 um it no longer finds a legal site for every chain register. The flow keeps the grid of ``tile_signoff_2`` until the slot script allows for the denser straps. Hold at +4.9 ps is within the 4 to 6 ps by which flat timing of a top has been seen to read a block's hold worse than the block alone. The mutant check passed with its two known survivors (92 and 98, ``runs/mutants.rst``).


The resizing ECO ``make tile-eco-route`` on this tile stopped in repair_design (``RSZ-0074``, no tree from the global routes of one net). It is not needed for this tile and was not pursued.

Denser straps and the slot script
=================================

The trial's cause was in the slot script's shelf width, not in the chain registers. Each M3 pair of 0.090 um at 0.054 um spacing blocks 5 sites of every 50, and the 45 sites between pairs hold only one scan flip-flop (25 sites), so a row of a 341-site symbol column takes about six flops. The script still allowed twelve words on a shelf (341 / 27 sites), stages 9 and 10 put eleven on one, and in rows 79 to 82 and 129 to 132 the walk east past the blocked sites ran through the later columns and past the row's end. The chain registers in those rows then found no free site walking west and went past site 0. Sixty-four registers ended outside their rows. The detailed placer's check named only the 16 that straddle a core edge, since the other 48 lay wholly outside the core.

The script now takes as many words on a shelf as stay inside the column when each is walked east past the straps and taps in every kind of row (six here), gives stages 9, 10 and 11 two shelves each (185 register rows, 165 before), and stops with an error if a register would leave its column. The slot map's format and order are unchanged.

``make tile-final tile-views`` at commit 30912e5 (8 threads, ``tile_route_3``) took 2 h 12 min, 89 minutes of it in detailed routing, and the router left no violations. Setup at SS through the flow:

.. list-table::
   :header-rows: 1

   * - stage
     - ``tile_route_2`` (ps)
     - ``tile_route_3`` (ps)
   * - placement
     -
     - +2.4
   * - clock tree
     - +8.1
     - -11.1
   * - global route
     - +1.7
     - -20.7
   * - detailed route, extracted
     -
     - -36.5
   * - after the threshold swaps and the ECO
     - +12.4 (sign-off)
     - +0.7

The worst paths at global route moved to the statistics chain inputs (``stat_in_sqerr[0]`` to ``u_stats.stat_sqerr_q[19]``) and the LLR factor products. The chain registers moved only about 1.3 um, so the loss is likely from the tracks that the extra straps take and the taller register shelves, which was not tested further. All 2,644 scripted registers are at their slots after the final stage, and ``make ci-tile`` passes on the build.

``signoff run signoff/llr_tile.toml --record -j 10`` on this build at commit 30912e5 (``tile_signoff_3``, 32 minutes) gave SIGNOFF PASS, 26 checks passed, with ir, slack, electrical and rtl among them and none left in the pending list:

::

    SIGNOFF PASS llr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    figures: ... cell_area_um2=6632.2 wire_length_um=2.9628e+05 power_mw=23.15 period_ns=0.9033
             setup_slack_ns=0.000678 hold_slack_ns=0.008092 timed_endpoints=17751

The drop is 0.274% on VDD and 0.264% on VSS, setup at SS +0.7 ps and hold at FF +8.1 ps. The drc check ran its deck on 36 of the die's 121 windows, as it does by default. The routed tile has 54,211 cells, 27.3% of them SLVT (``tests/targets/vt_share.tcl``), and a final utilization of 67.6% with taps. Skew at the port registers is 26.8, 24.0 and 27.5 ps at SS, TT and FF, and the mean insertion delay 205.5, 149.7 and 119.4 ps (``flow/clock_report.tcl``). The scan shift simulation on the final database passed: 4 chains of 818 to 819 flip-flops, 1,639 random bits through each, no failing check.

The setup margin of 0.7 ps is thin. The top's flat timing has been seen to read a block's paths a few picoseconds worse than the block alone, so the statistics chain inputs and the LLR factor products of the tile should gain margin before the top is closed.

.. image:: tile_route_3.png
