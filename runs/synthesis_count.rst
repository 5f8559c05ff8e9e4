=====================
First synthesis count
=====================

The whole design was synthesized with the project's Yosys script (``make tile-synth``, ``make top-synth``; ASAP7 LVT, RVT and SLVT, flip-flops mapped to DFFHQNx1, ABC aimed at 660 ps), once for each setting of CANDIDATES. The tile's own units were kept as modules for the count and flattened for the netlist.

.. list-table::
   :header-rows: 1

   * - unit
     - CANDIDATES = 3
     - CANDIDATES = 4
   * - ``llr_tile``
     - 45,540 (5,530 um2)
     - 53,581 (6,440 um2)
   * - ``tile_distance``
     - 23,098
     - 29,268
   * - ``tile_stats``
     - 12,597
     - 12,597
   * - ``tile_llr``
     - 7,192
     - 9,072
   * - ``tile_slicer``
     - 1,105
     - 1,096
   * - ``tile_table``
     - 978
     - 978
   * - ``tile_branch``
     - 567
     - 567

CANDIDATES = 3 comes nearest the estimate of 27,000 cells a tile and is the setting of the RTL. Both settings are above the estimate. The distance unit holds twelve 11-bit squarers and twelve 20 x 8 multipliers, and the statistics adder adds four symbols into 16 bins of 40 bits.

The top's own logic, with the tile as a black box:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``top_stats``
     - 40,442
   * - ``top_egress``
     - 3,578
   * - ``top_ingress``
     - 2,311
   * - ``top_apb``
     - 2,256
   * - ``top_derive``
     - 2,205
   * - ``top_resolve``
     - 2,045
   * - ``top_broadcast``
     - 983
   * - ``top_control``
     - 839
   * - ``llr_top``
     - 54,671

The hub is the top's largest unit. Its eight dividers (two bins each, on alternate cycles) multiply a 16-bit sum and a 22-bit error by a 16-bit reciprocal, about 20,000 cells together. About 7,100 of the top's cells are inverters beside DFFHQNx1, which has only an inverted output. The top's count is over the planned 18,000 and at the locked allowance of 1.5 x 36,000 = 54,000 (52,268 without buffers). Narrowing the hub's segment, batch and error registers to the ranges they can reach would save about 1,200 cells. That was not done, since it changes widths that the specification states.
