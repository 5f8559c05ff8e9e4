=======
Mutants
=======

``signoff run signoff/llr_top.toml --only coverage,mutants`` on the RTL of commit f734596 caught 24 of 30 mutants over all modules (80%, the bar is 85%) and passed the bar for control logic. Coverage passed (90% of lines and branches).

Survivors of that run, from the tool's own lines:

::

    survivor 2 (all): rtl/tile_table.sv:81: u_tile_7.u_distance.mean[39] stuck at 1
    survivor 6 (all): rtl/tile_branch.sv:68: u_tile_10.u_branch.resolved_map[10] stuck at 1
    survivor 9 (all): rtl/tile_slicer.sv:44: u_tile_9.u_slicer.scaled[34] stuck at 1
    survivor 13 (all): rtl/top_broadcast.sv:55: u_broadcast.table_llr_factor[0] stuck at 0
    survivor 15 (all): rtl/top_derive.sv:60: ...g_threshold[0].lower[1] stuck at 0
    survivor 21 (all): bit 0 of 'error_q[i][k] * error_q[i][k]' stuck at 1 ... u_tile_8.u_distance.square_q

Every case used an even LLR scale (16), so bit 0 of the factor never mattered, and samples stayed within a few LSB of the levels, so thresholds moved by one quarter-LSB and the slicer's low bits changed no decision. The ``sweep`` run was added: uniform samples over the whole 8-bit range into every state, and LLR scales of 37, 5 and 170. With it the same check passed both bars (run ``signoff_mut_top2``: mutants 2 of 2 items, coverage 3 of 3). A positive initial mean below level 2 was then added to the sweep (commit 156002c) for the first survivor below, and the mutants have not been rerun on it.

Still surviving there, and listed as weaknesses of the bench:

- ``u_tile_7.u_distance.mean[39]`` stuck at 1 (a sign bit of a lower candidate's mean). It shows only while such a mean is positive, which the sweep's positive mean is meant to reach.
- ``u_tile_10.u_branch.resolved_map[10]`` stuck at 1. Not analysed further.
- Bit 0 of a square stuck at 1 in tile 8. It moves a distance by a few units of its last place and a squared error by 1, which seldom changes a rounded LLR or a variance.
- ``u_tile_3.u_table`` distance-copy gate enable without its reset term (control). The tile's table copies have no reset and are written before they are used, so the reset term in the gate's enable (review finding R3) has no effect that a port shows.
