======================================
Bench runs on tiles of four candidates
======================================

``tests/four_candidates/run.sh`` (``make four-candidates``, and a step of ``make ci``) replays the twelve runs of the design's bench on tiles with CANDIDATES = 4. The sign-off bench, coverage and mutants elaborate the design as built, with CANDIDATES = 3, so they never elaborate the four-candidate code of ``tile_distance`` and ``tile_llr``. The script writes the expected responses with the reference model (``python3 model/cases.py --candidates 4``) into its build folder, copies ``rtl/llr_tile.sv`` there with the parameter's default set to 4, and builds the bench in Verilator 5.046 with that copy. ``llr_top`` instantiates its twelve tiles with no parameter, so all of them take the copy's default; the script fails if the top ever sets one. The kit's cells that the RTL instantiates are modelled as in the scan shift test: the flip-flops from the kit's Liberty, and the clock gate by ``tests/scan_shift/icg_cell.sv``.

Results, run ``four_candidates_1``, on the commit that adds the script
======================================================================

- The model's four-candidate cases differ from the committed three-candidate cases on 43 expected core output lines, all in ``sweep``; stimulus and APB responses are the same.
- On the RTL as committed: 12 of 12 runs end in BENCH PASS, about 40 s for the whole script (build and runs) at four threads.
- With the tile's default left at 3 (a trial copy of the script that skips the change): ``sweep`` fails (core cycle 555, symbol 18, b0 LLR -16 against -15 expected) and the other 11 runs pass. The test therefore depends on the copy's parameter taking effect.
- With the fault ``delta_31[i] = subtract(distance[i][3], distance[i][1]);`` in ``rtl/tile_llr.sv`` replaced by an empty statement, in a scratch copy of the repository: 0 of 12 runs pass. The first mismatch of ``workload`` is at core cycle 177, where symbol 3 with decision 2 gives a b1 LLR of 0 against -16 expected.

Probe of the four-candidate code
================================

Each of the following was applied alone to a scratch copy of the repository, and the script was run on it. The RTL of the repository was not changed.

.. list-table::
   :header-rows: 1

   * - fault
     - runs that fail, of 12
   * - each of the 13 statements of the four-candidate branch of ``tile_llr`` (7 differences, 4 comparison flags, 2 difference selections) replaced by an empty statement
     - 12, 12, 12, 11, 12, 8, 12, 11, 9, 12, 11, 12, 12 in line order
   * - each of the 4 comparison flags of that branch inverted
     - 11, 12, 12, 11 (``one_below_zero``, ``three_below_two``, ``three_below_zero``, ``two_below_one``)
   * - ``return slot;`` of ``slot_level`` in ``tile_distance`` (four candidates) removed, so the three-candidate slot mapping applies
     - 12
   * - ``return level;`` of ``level_slot`` in ``tile_distance`` removed
     - 10

Every fault of the probe was caught by at least eight runs. The probe did not cover the other four-candidate paths of ``tile_distance`` (the candidate selection and squares, which are shared with three candidates and sized by the parameter) one by one, and the sign-off's mutant draw does not reach any of this code.
