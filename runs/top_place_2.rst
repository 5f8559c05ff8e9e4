=======================
Top, second placement
=======================

``make top-place`` with the flow as committed after this record (``flow/llr_top/place_pipeline.tcl`` is new), the RTL of commit 3f42a60, a stand-in abstract of the tile sized like the tile's floorplan (104.54 x 99.36 um), 4 threads. The outline grew to 1017.4 x 548.6 um with a notch of 873.1 x 427.7 um, now covered by placement blockage, side strips of 19.87 um and the hub at 144.3 x 127.4 um.

Changes against ``top_place_1``: the registers of the trips across the L are fixed before global placement from the data flow (each feed and collection set beside its tile, each distribution and gather set along the route between the west end or the north end and its tile), nothing is placed in the notch, and the constraints set a driving cell on every input and keep the functional budgets in shift mode. ``signoff run --early`` on the synthesized netlist passes (sdc 21 of 21).

.. image:: top_place_2.png

::

    setup at SS: WNS -1701.3 ps, TNS -466865.6 ps
    hold at FF:  worst -179.5 ps
    max slew violations 10
      samples, input to distribution                   -86.8
      samples, distribution to feed                    386.8
      LLRs, collection to gather                       -32.4
      LLRs, gather to output                         -1520.6   577 of 577 failing
      branch resolution in the hub                     134.4
      core control to the trips                      -1701.3   594 of 604 failing
      table derivation to the broadcast registers      263.0

The fixed registers fixed the trips themselves: distribution to feed gained 700 ps, the hub's resolution now meets by 134 ps, and the slew violations fell from 390 to 10. What remained was one cause in the RTL. The core hold register cleared the valid bit of every distribution, feed, collection and gather register across the L, and the output register zeroed its 576 data bits with the AND of the twelve gathered valid bits, so a far valid bit sat on every output's data path. Commit 75d9302 takes the hold off the trip stages (the input register stops taking samples in the hold, and the tiles are reset before anything in flight reaches them) and zeroes the output data on the hold alone. The bench and the reset simulation pass unchanged. The placement has not been run again on that RTL.

The global route of this placement was still in its overflow iterations after more than 80 minutes and was not finished when this record was written.
