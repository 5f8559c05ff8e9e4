============
Verification
============

The reference model (``model/llr_model.py``) is a register-level model of ``llr_top`` in both clock domains, written from the specification. ``model/cases.py`` drives it with scenarios and writes each case's stimulus and expected outputs, cycle by cycle, into ``tests/cases``. The testbench (``tb/llr_top_tb.sv``) replays a case at the ports and compares every output in every cycle, and adds checks of its own from the specification. Results are bit-exact and cycle-exact.

Time base
=========

Times are integer picoseconds. The core clock's half period is H = 2 floor(250 P) + 1 for the period P in ns (451 ps at 0.9033 ns), so its rising edges fall on odd times. ``pclk`` has a 10 ns period with rising edges at 5000 + 10000 j ps, on even times. The two clocks therefore never rise together, and every crossing resolves the same way in the model and in simulation. Inputs of a domain change at its falling edge, and outputs are sampled 1 ps before its rising edge.

Case files
==========

For each case NAME, ``tests/cases`` holds five hex files that ``$readmemh`` reads, one line a cycle:

.. list-table::
   :header-rows: 1

   * - file
     - one line holds
   * - ``NAME.core_in.hex``
     - {rst_n, sample_valid, sample_data[383:0]}, 97 digits
   * - ``NAME.core_out.hex``
     - {check, llr_valid, llr_decision[95:0], llr_data[479:0]}, 145 digits
   * - ``NAME.apb_in.hex``
     - {presetn, psel, penable, pwrite, paddr[11:0], pwdata[31:0]}, 12 digits
   * - ``NAME.apb_out.hex``
     - {check_ready, check_data, pready, pslverr, prdata[31:0]}, 9 digits
   * - ``NAME.length.hex``
     - the number of core cycles and of APB cycles

A check bit of 0 marks an output that the model cannot know: every output before the resets have acted, and a read of a snapshot shadow that holds no snapshot yet.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - what it exercises
   * - ``workload``
     - continuous traffic with the noise model adapting; gives throughput, latency and the activity for power
   * - ``bubbles``
     - gaps in ``sample_valid`` of one to five cycles, and single-cycle bubbles
   * - ``core_reset``
     - non-default values loaded, a core reset alone in mid-traffic, samples in the first core cycle and an APB access in the first APB cycle after it (R3, C1)
   * - ``apb_reset``
     - an APB reset alone in mid-traffic after non-default values, and an access in the first APB cycle after it (R3)
   * - ``short_reset``
     - a core reset of three cycles, frozen bins across a core reset, a one-cycle ``rst_n`` pulse in mid-traffic, and one 15 cycles after a control write, which gives a hold of exactly four cycles (R5, C1)
   * - ``reset_phases``
     - the core reset at several phases around a snapshot read and around each command (R4)
   * - ``freeze_load``
     - freeze, a load of initial values far from the levels without freeze, coherent snapshots (R6)
   * - ``extremes``
     - one full bin at k = 1, samples held at -128 and at 127 (R2)
   * - ``converge``
     - one bin started 150 quarter-LSB from its level at k = 1; the generator asserts that it converges without overshoot (R1)
   * - ``apb_access``
     - writes while a copy is in flight, back-to-back commands, refused writes, unmapped addresses, every register
   * - ``sweep``
     - uniform samples over the whole range into every state, odd LLR scales, a positive initial mean below level 2
   * - ``near_zero``
     - frozen means loaded twice into all 16 bins with variances of 1 to 7, positive even means at scale 128 and then negative odd means at scale 255, with samples near the means, so that a square's lowest bit and a mean's sign reach an LLR

The bench's own checks: data outputs zero whenever ``llr_valid`` is low, ``llr_valid`` low from the fourth edge after ``rst_n`` falls, ``apb_pready`` low in the APB reset, ``apb_prdata`` and ``apb_pslverr`` zero outside a completing access phase, the APB protocol of the replayed inputs, and in ``workload`` a throughput of 48 symbols a cycle and a latency of at most 24 cycles.

Other checks
============

.. list-table::
   :header-rows: 1

   * - check
     - command
     - state
   * - model self-test (rounding, inverse variance, reciprocal, thresholds, map composition, pipeline, update timing)
     - ``make model-test``
     - 10 passed
   * - four-state reset simulation in Icarus: no control output unknown after each reset
     - ``make reset-sim``
     - 15 passed
   * - bench, coverage and mutants at both levels
     - ``signoff run ... --only lock,design,bench,coverage,mutants``
     - passed
   * - the bench's twelve runs on tiles with four candidate levels (CANDIDATES = 4), against the model's four-candidate cases (see below)
     - ``make four-candidates`` (``tests/four_candidates/run.sh``)
     - 12 of 12 passed (run ``four_candidates_1``); fails on each of 19 faults of the four-candidate code tried in scratch copies
   * - scan shift through every chain, from the databases (see below)
     - ``tests/scan_shift/run.sh``
     - passed at both levels on placed databases and on the final databases (the signed-off tile, and the final top of run ``top_eco_7``: 16 chains of 3,210 flip-flops, 6,421 bits each)
   * - flat timing across the hierarchy in OpenSTA, each mode at SS and FF
     - ``flow/flat_timing.tcl`` (in ``make signoff``)
     - run on the final databases with extracted parasitics, func mode only, on the final top of run ``top_eco_7``; its setup and hold figures stand in the README's open list and in the ``flat_timing`` row of ``signoff/pending``; the shift mode was not run on it
   * - SLVT share, starting utilization, bench latency and throughput, skew at port registers
     - ``tests/targets`` (in ``make signoff``)
     - each seen to fail on a bad input; on the tile, SLVT 17.0% placed and starting utilization 57.9%

Scan shift
==========

``tests/scan_shift/run.sh`` shifts a random pattern through every scan chain at both levels. For each level it writes the netlist from the database named by ``TILE_DB`` or ``TOP_DB`` (by default the placed ones) and traces each chain from its ``scan_in`` port through scan flops, repeaters, lockup latches and the tiles' chains to its ``scan_out`` port. The trace gives each chain's length and its inversion parity, since SDFHx1 has only QN and every flop inverts. It fails when a chain ends anywhere else or a scan flop is on no chain. The bench holds ``scan_en`` and ``test_mode`` high, drives ``clk`` and ``pclk`` with the same 10 ns waveform and shifts 2L + 1 random bits into every chain, where L is the longest chain. Every bit is then compared at ``scan_out`` L cycles later, with the chain's parity applied.

The tile runs in Icarus on the kit's cell models, which are four-state, so an unknown bit at an output also fails. The top runs in Verilator, with the tile's netlist in every instance. With the kit's sequential primitives, Verilator passes a new value through two flops on one edge, so at the top the sequential cells are modelled from the kit's Liberty and the clock gate by hand.

.. list-table::
   :header-rows: 1

   * - level
     - database
     - chains
     - flops per chain
     - bits per chain
     - result
     - time
   * - tile
     - placed
     - 4
     - 818 to 819
     - 1,639
     - passed
     - 677 s
   * - top
     - placed, chains stitched after repair
     - 16
     - 3,051 to 3,052
     - 6,105
     - passed
     - 711 s

The top's run used a placed database whose chains were stitched after repair, before the placement script called the stitching step, so its lockup latches were not yet legalized. A tile database with the scan enable of one flop tied low failed with 893 mismatches in chain 0, and one with a flop's scan input cut failed the trace after 548 flops of chain 0.

Four candidates
===============

The design is built with CANDIDATES = 3, and the sign-off bench, coverage and mutants elaborate it so; code that the parameter switches off is neither counted nor drawn. ``tests/four_candidates/run.sh`` therefore replays the bench's twelve runs on tiles with CANDIDATES = 4. It writes the model's four-candidate cases (``python3 model/cases.py --candidates 4``) into its build folder, copies ``rtl/llr_tile.sv`` there with the parameter's default set to 4, which all twelve tiles take because ``llr_top`` sets no parameter on them, and passes the folder to the bench with ``+cases=``. The four-candidate cases differ from the committed ones on 43 expected output lines, all in ``sweep``, and a tile left at three candidates fails ``sweep``. Results and the faults tried are in the run record of the four-candidate runs.

Known weaknesses
================

The four-candidate replay runs the RTL only: no gate-level simulation, reset simulation or flow has been run with CANDIDATES = 4, and it builds the tile from a copy whose only change is the parameter's default, not from the file as committed.

Four mutants survive the bench, each listed with its reason in the run record of the mutant runs. None of them can reach a port of ``llr_top``: bit 0 of a tile's resolved map, which three candidates read only as ``>= 2``; the reset term of a table-copy clock gate, since the first table after a reset overwrites the copy before any symbol uses it; and, at the tile, the reset and write enable of the decoded bin register, which a tile reset of at least two cycles clears before the chain registers take it.

A one-cycle ``rst_n`` that arrives 3 to 33 core cycles after a control write gives a hold of only four cycles. Until the output hold was extended to the cycle after the hold, the RTL then gave ``llr_valid`` high with LLRs of samples taken before the reset, because the collection and gather stages kept their valid bits through the hold. A probe outside the bench runs found it, and ``short_reset`` now covers it. A pulse of ``rst_n`` that spans no rising edge of ``clk`` is excluded by the specification and not tested.
