place-2: placement at 48 users
==============================

Commit ceecdc5, with the slice's and the top's first timing fixes (commits
2ace627 and 3d09b7c). Cores were derived again from the synthesized area at 48
users. Slow corner, ideal clocks, after placement and setup repair.

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - logic + taps
     - WNS (ps)
     - utilization
   * - afc_slice
     - 318.870 x 46.170
     - 24,507 + 2,284
     - +67.9
     - 50.5%
   * - afc_loop
     - 72.036 x 199.800
     - 12,244 + 1,908
     - +59.2
     - 53.8%
   * - afc_top
     - 412.992 x 211.140
     - 6,394 + 3,450
     - +78.8
     - 87.4% (partitions as macros)

Placed utilization sits below the 52% and 54% targets on purpose: the target
holds on the final layout, and the core allows 12% for repair, the clock tree,
hold buffers and spares, of which placement used 6.7% in the slice and 9.9% in
the loop.

The top's worst path moved from the loop's scan output (-18.3 ps) to +78.8 ps:
the loop's chains now run in columns and end 35 and 42 um from their scan_out
pins, and those pins are the southmost on the west edge. We did not rerun the
old chain order on the new netlists, so part of the gain may come from the RTL
fixes. Holding the chip output registers in regions at the south pins cut the
top's buffers from 4,005 to 3,118 (placed logic 7,287 to 6,394).

A repair step had been sizing buffers down to HB1xp67 hold cells after
placement, because its excluded-cell list was not set; one sat on the loop's
scan path with 78 ps. It is set now.

Not run: the clock tree, routing, hold, and the equivalence check of the top's
placed netlist. The slices' chip nets over the lower slices still take about
1,080 buffers; routing them on M7 is untried.
