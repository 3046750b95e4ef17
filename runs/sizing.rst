Sizing: synth-1, sizing-48 and place-1
======================================

The plan estimated 22,000 cells a slice, 21,000 for the loop and 9,000 for the
top, about 118,000 as placed. The first synthesis (synth-1, 64 users) gave
25,297 cells a slice, 12,104 for the loop and about 2,800 for the top. A second
synthesis of the slice at 48 users (sizing-48) gave 21,537, so each user context
costs about 235 cells (its configuration registers, clock gates and read
multiplexers).

We first set USERS to 56 from synthesis alone, with 10% for spares, trees and
repair. The first placement (place-1) then showed the top's own count far above
its synthesis, because the long channel nets are buffered:

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - placed (place-1, 56 users)
   * - afc_slice
     - 23,538
     - 25,849
   * - afc_loop
     - 12,360
     - 12,902
   * - afc_top
     - 3,321
     - 7,402

That is 123,700 placed logic cells before the clock trees, hold buffers and
spares (about 7,000 more), so about 131,000. At 48 users the same allowances
give about 121,500, the nearest to 118,000 that the accepted range of 48 to 64
users allows, so USERS is 48. The planned sizes are corrected to the measured
ones: the slice and the loop are below their estimates, and the loop's
multipliers and tables came out at about 60% of the plan's estimate.

place-2 confirmed it: 4 x 24,507 + 12,244 + 6,394 = 116,666 placed logic cells
before the clock trees, hold buffers and spares.

Not yet measured: the clock trees, hold buffers and spare cells, which close the
count.
