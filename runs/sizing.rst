Sizing of TOP_K
===============

The first synthesis of each level was made at ``TOP_K`` 8, and the top and
the slice were synthesized again at 6 and 10 with the same script and a
clock-only SDC (12.5 ns), to choose ``TOP_K`` within 6 to 10. Counts are
synthesized cells, buffers and ties included, from the synthesis report.

.. list-table::
   :header-rows: 1

   * - ``TOP_K``
     - slice
     - top, own cells
     - four slices and the top
   * - 6
     - 15,790
     - 32,990
     - 96,150
   * - 8
     - 15,777
     - 32,952
     - 96,060
   * - 10
     - 16,274
     - 54,295
     - 119,391

The merge pads each slice's list to eight entries, so 6 and 8 give the same
top. ``TOP_K`` stays at 8, the planned value, which gives the nearest total
to 77,000 with the most candidates a slice. The total is 25% above the
estimate because the top has about 33,000 cells of its own against 17,000:
the two folding stages (ranks 17 to 32 in the merge, ranks ``N+1`` to 16 in
the packer) each sum up to 16 decoded values into eight 23-bit sums, about
2,200 full adders and 2,400 gates together, and the merge's compare-exchange
networks carry 15-bit keys with 4,000 flops of pipeline. Neither unit was
shrunk. The locked size limits allow 45,000 cells for the slice and 51,000 for
the top.

The slice count rose to 16,152 after the aligner's search rule was settled,
which is the count of the placed slice in ``runs/runs.rst``.

Area recovery in the top was considered after release 1.0 and not taken.
Both folds already use both cycles of an event (sums 0 to 3 in one cycle,
4 to 7 in the other), and no code is decoded by both, so a narrower fold
would need more accumulator flops and band wires than it saves. The slices'
coarse sums must be carried through the merge's stages for the three events
in flight, because the slices' ports already hold a later event when a fold
starts. The realistic saving was therefore about 1,000 cells (3% of the
top's 34,027), and the die's width is set by the slices, channels, corridor
and macros, none of which depends on the top's logic. Only the band's routed
height could give area, and a smaller fold does not shorten it.
