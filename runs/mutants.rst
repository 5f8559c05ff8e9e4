=======
Mutants
=======

The mutant check draws 30 mutants over all modules and 20 more in control logic from the RTL as Yosys reads it. The draw follows the text of each expression, so it moves when the RTL changes. A survivor is answered with a better test, and the design is not changed for it. At the tile level the check draws in ``llr_tile`` and runs the top's bench, which reaches all twelve instances.

Commit f734596
==============

``signoff run signoff/llr_top.toml --only coverage,mutants`` on the first full-size RTL caught 24 of 30 mutants over all modules (80%, the bar is 85%) and passed the bar for control logic. Every case used an even LLR scale (16), and samples stayed within a few LSB of the levels, so bit 0 of the factor and the slicer's low bits changed nothing. The ``sweep`` run was added (uniform samples over the whole 8-bit range into every state, LLR scales of 37, 5 and 170), and the same check then passed both bars (run ``signoff_mut_top2``). Four survivors were left: a sign bit of a mean in tile 7, one bit of a branch map in tile 10, bit 0 of a square in tile 8, and the reset term of a tile's distance-copy gate.

Commit 19c1c4a
==============

The tile now decodes the statistics bin, slot and clamp a stage earlier, and the top splits the ``llr_valid`` AND over the gather stage, registers the input valid and the tile reset once for each tile, and gives the output registers a copy of the hold flag. The check was run at both levels with ``--only lock,design,bench,mutants``, first with the eleven runs of the previous commit (top on f8d672f, tile on 19c1c4a), then with the runs below (both on 19c1c4a). Survivors at the top, then at the tile:

::

    survivor 2 (all): rtl/tile_table.sv:81: u_tile_7.u_distance.mean[39] stuck at 1 (Yosys's $memrd_v2, pin DATA, bit 9 of 10)
    survivor 6 (all): rtl/tile_branch.sv:68: u_tile_10.u_branch.resolved_map[10] stuck at 1 (Yosys's $memrd_v2, pin DATA, bit 2 of 8)
    survivor 21 (all): bit 0 of 'error_q[i][k] * error_q[i][k]' stuck at 1 in 'memwr_v2', in the logic of u_tile_8.u_distance.square_q (Yosys's $memwr_v2, pin DATA, bit 40 of 60)
    survivor 92 (control): rtl/tile_table.sv:39: u_tile_3.u_branch.reset stuck at 0 in 'load_q[5] | reset', in the logic of u_tile_3.u_table.distance_enable
    survivor 101 (control): rtl/top_control.sv:115: u_control.landed stuck at 1 as the condition of 'output_held <= 1'b0;', in the logic of u_control.output_held

    survivor 92 (control): rtl/tile_distance.sv:121: reset_q stuck at 0 in 'square_hit_q[i] <= error_hit[i]', in the logic of u_distance.square_hit_q
    survivor 98 (control): rtl/tile_distance.sv:121: 'square_hit_q[i] <= error_hit[i]' stuck at 1, in the logic of u_distance.square_hit_q

Survivor 101 was drawn only on 19c1c4a, where the output hold copy is new.

Causes
------

Yosys lists the elements of an unpacked array from the highest index down, so ``mean[39]`` is bit 9 of element 12: the sign of the mean of bin 12 (state 3, level 0) as tile 7's distance stage reads it. Every case kept the means of levels 0 and 1 negative, so the sign bit stuck at 1 changed nothing. The positive mean that the sweep loads into bin 5 had been aimed at the same name read in the other order.

Bit 40 of the 60-bit row is bit 0 of candidate slot 0 of symbol 2 in tile 8. A change of a square by 1 moves D = (q m) >> (6 + p) by about m / 2\ :sup:`6+p`, so it reaches an LLR only for exponents 0 to 2 (variances 1 to 7) and only where the LLR is not saturated. A symbol-by-symbol analysis of the model showed that the eleven runs changed an LLR directly for 21 of the 288 such mutants (12 tiles, 4 symbols, 3 slots, stuck at 0 or 1), and for 204 of the 384 mean sign mutants (12 tiles, 16 bins, stuck at 0 or 1).

Survivor 101 releases the output hold copy in the first cycle after the core reset, before a control copy lands. It shows only if the core reset ends while LLRs of samples taken before it are still in the collection and gather stages, which have no reset. The shortest core reset in the cases lasted five cycles, long enough for the tiles' zeroed outputs to fill those stages.

Fixes
-----

- New run ``near_zero``: freeze, then two loads of all sixteen bins with variances of 1 to 7, each followed by 200 cycles of samples drawn evenly from a window around the means. In the first, every mean is positive and even (2 to 38 quarter-LSB, 8 apart within a state) at an LLR scale of 128. In the second, every mean is negative and odd (-41 to -5) at a scale of 255. Even means give even errors and squares with bit 0 clear, odd means give odd squares. The model's self-test ``test_near_zero_reaches_low_bits`` asserts that this case changes an LLR for every one of the 288 square mutants and 384 mean sign mutants above. It failed, as it should, on a trial version with means 12 apart, which missed 17 of the square mutants.
- ``short_reset`` ends with one cycle of ``rst_n`` low in mid-traffic, which gives a core reset of three cycles. ``llr_valid`` must stay low from the fourth edge until the samples taken after the reset come out.
- The bench counts the workload's throughput and latency only once outputs are compared. From a start of all ones the output register showed ``llr_valid`` high before the resets had acted, and the workload run reported 42.056 symbols a cycle and failed. From zeros, all ones and random starts all twelve runs now pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - runs
     - all modules
     - control logic
     - survivors
   * - ``llr_top`` (f8d672f)
     - 11
     - 27 of 30 (2 proved equivalent)
     - 19 of 20 (1 proved equivalent)
     - 2, 6, 21, 92
   * - ``llr_top`` (19c1c4a)
     - 12
     - 29 of 30 (2 proved equivalent)
     - 19 of 20 (1 proved equivalent)
     - 6, 92
   * - ``llr_tile`` (19c1c4a)
     - 11
     - 30 of 30 (3 proved equivalent)
     - 18 of 20
     - 92, 98
   * - ``llr_tile`` (19c1c4a)
     - 12
     - 30 of 30 (3 proved equivalent)
     - 18 of 20
     - 92, 98

At the top, mutants 2 and 21 are caught by ``near_zero`` and mutant 101 by ``short_reset``. A run in between, with ``near_zero`` but without the one-cycle reset, caught 2 and 21 and left 101. Lock, design and bench passed in every run, with 48 symbols a cycle and a latency of 19 cycles.

Survivors
---------

No port of ``llr_top`` shows any of the four survivors below, so no test can catch them. The tool's proof did not decide them.

- Top 6, ``resolved_map`` bit 0 of state 1 in tile 10. With three candidates the distance stage reads a branch map only as ``>= 2``, which is bit 1, so bit 0 of ``resolved_map`` drives nothing.
- Top 92, the reset term of the distance-copy gate in tile 3. Outside test mode the tile's copies are written only during a reset and after a ``table_load``. After a reset, samples are accepted only from the cycle after the first ``table_load`` (specification, Core reset and start-up), and that table reaches the distance copy before the first of them is measured, so no symbol uses a value written during a reset.
- Tile 92 and 98, the reset of ``square_hit_q`` lost, and its write enable stuck during the reset. The register then takes the bins of symbols in flight in the first cycle of a tile reset. Its valid term is cleared on that edge, and the chain registers are cleared on the next one, so the bins never reach ``stat_out``. The tile reset follows the hold register, which lasts at least two cycles, because it is cleared one cycle after a copy lands and a landing needs the core reset to be inactive.

The table in beats
==================

With the table sent in three beats (``top_broadcast`` shifts its word, ``tile_table`` stages beats 0 and 1), ``signoff run --only lock,design,bench,coverage,mutants`` was run at both levels on the changed RTL before its commit (runs ``fn_top_beats`` and ``fn_tile_beats``). Lock, design, bench (48 symbols a cycle, latency 19 cycles), coverage and mutants passed at both. The survivors are the four above, drawn under new numbers where the draw moved: top 6 and 92 (the reset term of the distance-copy gate, now at line 43 of ``tile_table``), tile 93 and 99 (``square_hit_q``).
