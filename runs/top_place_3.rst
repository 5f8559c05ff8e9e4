=======================
Top, third placement
=======================

``make top-place`` on the RTL of commit 75d9302 (no hold on the trip stages), with the abstract of the tile's own floorplan database as the stand-in (104.54 x 99.36 um, real pins), 4 threads, placement parasitics, ideal clocks. No tile Liberty exists, so no path into or out of a tile is timed.

Changes against ``top_place_2``:

- Every trip that turns the corner has its middle register in the hub. The repeater planner puts repeaters on the straight line between a net's ends and ignores placement blockages, so a wire that turned the corner crossed the notch (shown on a small test case).
- Long wires get a strong buffer (BUFx12f) beside their driver, so that repeaters are spaced about 150 um apart instead of about 50 um behind a scan flip-flop, which cannot be upsized.
- The hub's resolve registers are fixed as one compact block. The resolve path had lost about 450 ps to wires between spread map-capture registers.

::

    setup at SS: WNS -407 ps, TNS -265,750 ps
    hold at FF:  -179.0 ps (pclk hold uncertainty against ideal clocks)
      samples, input to distribution       -84.1   128 ends
      samples, distribution to feed        386.8
      LLRs, collection to gather            39.8
      LLRs, gather to output, data         178.6
      LLRs, gather to output, llr_valid   -401.6   1 end
      branch resolution in the hub         179.8
      core control to the trip registers  -120.7   552 ends
    repair cells 11,228, slew violations 15, largest legalization move 57 um

The remaining misses are control paths:

- ``llr_valid`` is the AND of the twelve gathered valid bits, spread over about 500 um and the climb to the north end, in one cycle. The AND needs splitting over the register stages.
- The hub's variance step register fans out to the 16 bins through chains of small buffers (-407 ps). It needs duplicated registers or repair.
- Synthesis merges the twelve per-tile ``distribution_valid`` and ``feed_valid`` registers into one each, so a single flip-flop drives every tile's ``sample_valid`` across the L. Those registers need a keep attribute.

Global route was run on the placement before the last RTL change, with ten rerouting iterations (1 h 38 min): 70,367 overflow (M2 4,696, M3 4,288, M4 4,408, M5 32,448, M6 11,251, M7 13,276), mostly in the side strips' vertical layers and the lowest 20 um of M6 over the southern tiles. With global-route parasitics there, input to distribution was -322 ps and collection to gather -412 ps, with 1,285 slew violations at repeater inputs, where the router left a bus on M2 or M4. It was not rerun on the final placement.

The track budget, recomputed on this outline, closes on paper (worst southern cut 1,173 signals against 1,981 tracks, worst eastern 1,729 against 2,805), but the route still overflows in the strips. ``signoff run --early`` passes on the synthesized netlist, the slot check of the 3,138 fixed top registers passes, and the floorplan check passes 21 of 21.

.. image:: top_place_3.png
