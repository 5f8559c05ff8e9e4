=========================
The tile with table beats
=========================

The tile was built again from synthesis with the table in three beats (commit 75338d3): ``make tile-final tile-views`` at 8 threads (run ``tile_route_4``, about 2 h 20 min). The previous, signed-off tile is that of ``tile_signoff_3``.

Build
=====

- Synthesis: 45,002 cells before the scan swap (44,593 before the beats); ``tile_table`` 1,380 cells with its 200 staging flip-flops and a third clock gate.
- Floorplan: the core grew by one placement step to 100.66 x 99.36 um in a die of 102.82 x 101.52 um (utilization 58.1%). The south edge has 267 pins (587 before).
- Clock tree stage: setup +8.8 ps at SS, hold +8.1 ps at FF (flow report, placement parasitics).
- Route: 0 router violations. The flow's report after extraction read setup -164.4 ps at SS, and after the threshold swaps (``7_eco``) -128.1 ps, hold +5.9 ps. 53,655 cells and 1,476 taps, 66.9% routed utilization, SLVT 27.3%.

.. image:: tile_route_4.png

Every path in the flow's worst list starts at ``scan_en``. The flow's constraints leave ``scan_en`` free, with an input budget of 361 ps, so that repair sees the scan paths. Its buffer tree here is poor: the port buffer drives a BUFx12f whose net runs about 60 um to 16 further buffers, one of which (a BUFx5) drives 52 scan-enable pins in 290 ps at SS.

A timing run of the same database with ``scan_en`` held at 0 (own STA session, extracted parasitics) gave setup -56.5 ps at SS and hold +5.9 ps at FF. The worst endpoint is ``u_table.beat_1_q[5]``: each ``table_beat`` bit now goes to up to three flip-flops (a copy or staged beat 0, staged beat 1, and the distance copy), which the placer puts beside their readers, so the port's net is long, and the tile's input budget for the table is 600 ps of the single cycle.

Sign-off, first run
===================

``signoff run signoff/llr_tile.toml --record`` on ``7_eco`` (run ``tile_signoff_4``): SIGNOFF FAIL, 24 checks passed (lock, placement, design, size, structure, equiv, parasitics, corners, grid, crossings, lvs, bench, coverage, exceptions, clocks, constrained, sdc, power, routing, gatesim, ir, mutants, drc on 36 of 121 windows, rtl), two failed:

::

    fail setup/func/SS: -0.12277 ns (at least 0), scan_en to u_table.threshold_q[74]$_DFF_P_/SE; 520 of 10413 endpoints miss
    fail slew/func/SS: 23 pins over; worst place14534/A 0.5179 ns (at most 0.32), place14530/A 0.5156 ns (at most 0.32)

The slew misses are the scan-enable tree's buffers (0.51 to 0.52 ns), the D pins of two distance-copy bits and two staged beat-1 bits (0.37 to 0.47 ns), and eight pins just over the limit (0.323 to 0.332 ns); the shift mode reads the same pins.

Resizing ECO
============

``flow/llr_tile/8_eco.tcl`` was run on ``7_eco`` in a scratch folder (run ``tile_eco_route_2``): repair_design found 4 slew misses on the flow's parasitics and added one buffer; setup repair went from -128.1 ps to an estimated -15.3 ps (142 cells resized, 44 cloned, all of the remaining misses on ``scan_en``), hold repair added 55 buffers, and the 1,122 nets whose cells changed were routed again, to 0 router violations after six iterations (about 40 minutes). Sign-off's timing checks on that database (``tile_signoff_5``, stopped after them) were worse than before: setup -126.8 ps from ``table_beat[4]`` to ``u_table.exponent_q[48]``, 44 endpoints, and 37 pins over the slew limit, the worst on buffers that the repair had cloned in the scan-enable tree (0.576 ns). The repair worked on the global route's estimates of the nets that it touched, which the extraction after detailed routing did not confirm. ``8_eco`` was not adopted; the views and the GDS still come from ``7_eco``.

Functional mode at sign-off
===========================

The top's functional mode holds ``scan_en`` and ``test_mode`` at 0 by case analysis, and drives the tiles' ports from them. The tile's functional mode at sign-off read only the flow's constraints, which leave both free, so it timed the scan enable as functional data. ``flow/constraints/llr_tile.func_mode.sdc`` now adds the case analysis for sign-off only; the flow's constraints and builds are unchanged. The change of ``scan_en`` between shift and capture is timed in neither mode, which is written in that file.

Sign-off with the functional mode's case analysis
-------------------------------------------------

``signoff run signoff/llr_tile.toml --record`` on ``7_eco`` with the new functional mode (run ``tile_signoff_6``): SIGNOFF FAIL, 24 checks passed, slack and electrical failed:

::

    fail setup/func/SS: -0.05119 ns (at least 0), table_beat[5] to u_table.beat_1_q[5]$_DFF_P_/D; 4 of 6937 endpoints miss, by 0.0995 ns in all
    fail slew/func/SS: 23 pins over; worst place14534/A 0.5179 ns (at most 0.32), place14530/A 0.5156 ns (at most 0.32)

Setup at TT and FF, hold at every corner (+5.3 ps) and the shift mode's timing pass. The 23 slew misses are those of ``tile_signoff_4``. Both items stand in ``signoff/pending`` with these figures. Power on the bench's workload is 23.45 mW at TT, 306,605 um of wire.

Targeted ECO
============

``flow/llr_tile/8_eco.tcl`` was rewritten to mend only what sign-off reads on the extracted parasitics (run ``tile_eco_route_3``): it lists every input pin over a slew limit of 290 ps (30 ps inside the kit's 320 ps) in any mode, and every endpoint of a setup miss at SS in the functional mode (``scan_en`` and ``test_mode`` low), takes the net of each (13 nets: the scan-enable tree's long branch, the table input nets of the missing copies and staged beats, and the net of the eight pins just over the limit), and gives the loads of each net that lie more than 15 um from its driver a BUFx4f at their centroid. Only the new buffers move when legalizing; the 24 nets that they touch are routed again. 12 buffers were added, and the route reached 0 violations in about 40 minutes at 8 threads on a loaded machine.

``signoff run --only lock,slack,electrical`` on that database, from a copy of the configuration that names ``8_eco`` (run ``tile_eco_check_3``): electrical passes (13 of 13); slack misses on two endpoints by less than 2 ps:

::

    fail setup/func/SS: -0.001657 ns (at least 0), u_llr.difference_factor_q[2]$_DFF_P_/QN to u_llr.factor_product_q[159]$_DFF_P_/D; 1 of 6937 endpoints miss
    fail hold/func/SS: -0.000539 ns (at least 0), table_beat[58] to u_table.threshold_q[68]$_DFF_P_/D; 1 of 6937 endpoints miss
    fail hold/shift/SS: -0.000539 ns (at least 0), table_beat[58] to u_table.threshold_q[68]$_DFF_P_/D; 1 of 6937 endpoints miss

The setup miss is the LLR factor product, which was the thinnest path of the first sign-off too (+0.7 ps); the hold miss is a table input whose net was not split. ``8_eco`` is now the tile's final stage (``TILE_FINAL`` in ``flow/llr_tile/backend.mk``): its database, views and GDS are handed off, and ``make tile-final`` includes it. The broad resizing version of the stage (``tile_eco_route_2`` above) is replaced.

Sign-off of the ECO'd tile
--------------------------

``signoff run signoff/llr_tile.toml --record`` on ``8_eco`` (run ``tile_signoff_7``): 24 checks passed, among them drc (36 of 121 windows), lvs, equiv, gatesim, ir, power and mutants; slack was open under its pending row, with the figures above; electrical passed every one of its 13 items and failed only because the pending row ``llr_tile:electrical`` had nothing left under it, so the verdict was SIGNOFF FAIL. The row was removed and the slack row given the new figures, and the run was repeated (``tile_signoff_8``): SIGNOFF OPEN, 25 checks passed, slack open under its pending row.

What the tile needs next
========================

- A scan-enable tree that is built for its load, for instance by the flow's repair with a fan-out limit on that net at placement, since the slew limit holds in every mode.
- Short input nets for the table: the staging and copy flip-flops of each ``table_beat`` bit kept near the south pins, or each port net buffered at the pin, with a slew margin at the global-route repair.
- The two-cycle relation of the table bus could also be stated at the tile (the tile writes each copy and staged beat two or more edges after the beat reaches the bus, as at the top), which would give these paths two cycles, with that proof.
- The last two misses (setup -1.7 ps on the LLR factor product, hold -0.5 ps at SS on one table input) need one more ECO round, or margin from the changes above. (Closed by threshold swaps, below.)

The first three change the tile's placement, so they need a new build of the tile from placement (about 2 h 20 min at 8 threads); the targeted ECO then has less to mend.

Threshold swaps
===============

``flow/llr_tile/9_swap.tcl`` is now the tile's final stage (``TILE_FINAL`` = ``9_swap``). It reads ``8_eco`` with its extracted parasitics in the functional mode of sign-off, and changes only the threshold flavour of cells, which in this kit keeps each cell's footprint and pins, so the wires and the parasitics of ``8_eco`` stand. Cells on the paths within 6 ps of a setup miss at SS go to SLVT, the launching flip-flops included, wherever the cell's fan-out keeps 20 ps of hold; buffers on paths within 4 ps of a hold miss at either corner go one flavour slower wherever setup through them keeps 40 ps. Run ``tile_swap_1`` (``make tile-swap``):

::

    setup round 1: 3 swaps, worst setup -1.61 ps
    setup round 2: 5 swaps, worst setup 4.01 ps
    setup round 3: 9 swaps, worst setup 6.72 ps
    func slow  setup     6.72 ps  hold    13.71 ps
    func fast  setup    95.95 ps  hold     6.17 ps

The first round showed why one swap was not enough: after the launching flop of the worst path was swapped, the next flop of the same difference word, through LVT and RVT gates of the same product bit, missed by the same amount. 17 cells went to SLVT (six flip-flops of ``u_llr.difference_factor_q`` and ``u_distance.square_select_q[2]``, eleven gates and buffers), and the two buffers of ``table_beat[58]`` went from SLVT to LVT. The SLVT share is 28.1%.

``signoff run signoff/llr_tile.toml --record`` on ``9_swap`` (run ``tile_signoff_9``): **SIGNOFF PASS**, 26 checks passed, 8 not applicable:

::

    figures: setup_slack_ns=0.010484 hold_slack_ns=0.00615 power_mw=23.451 cell_area_um2=6648.9 wire_length_um=3.0624e+05
    SIGNOFF PASS llr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The drc check ran on 36 of the die's 121 windows, as the command draws them. The mutants' survivors are the two of ``square_hit_q`` described in ``runs/mutants.rst``. The pending row ``llr_tile:slack`` was removed before the run.

The top was placed with the views of ``8_eco`` (``top_place_15``) and taken through its clock tree with those of ``9_swap``, which differ only in the delays through the 19 swapped cells.

Rebuilt on a new build machine
==============================

The build folder did not survive a change of build machine, so the tile was built again from the committed files with ``make tile-final tile-views`` at 8 threads (run ``tile_route_5``, commit 1a2d2cb, about 2 h 50 min from synthesis to the views). Placement gave the same database as the build before it, byte for byte (compared with ``cmp``), but the threshold-swap stage made 17 swaps where ``tile_swap_1`` made 19, so the routed stages before it were not identical either; the wire length differs by 7 um in 306,236. The swap stage's own figures: setup +6.1 ps at SS and hold +4.5 ps at SS and +6.1 ps at FF in the functional mode, 53,667 cells, 28.0% SLVT, 66.9% utilization.

``signoff run signoff/llr_tile.toml --record -j 8`` on it (``tile_signoff_10``, 23 minutes) gave SIGNOFF PASS with 26 checks passed: setup +9.6 ps, hold +0.4 ps, power 23.44 mW at TT on the bench's workload, the drc deck on 36 of 121 windows with no judged violation. The hold margin is 6 ps smaller than in ``tile_signoff_9``. Flat timing of a block inside its top has been seen 4 to 6 ps worse on hold than the block alone, so this margin may not hold in the flat run at the top.
