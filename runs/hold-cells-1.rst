hold-cells-1: where the hold cells of release 1.0 stood, and why
=================================================================

Release 1.0 (run release-1, commit 35d3cc1) placed 144,307 cells, 22% above the
planned 118,000, and 20,677 of them were hold cells. This record measures them on
release-1's final layouts, traces them to their causes, and gives the trials that
followed. Every trial ran the layout flow on a checkout of the working tree with
release-1's synthesis. Trials on release 1.0's outline (hold-1 to hold-2b, hold-9 and
hold-10) started from release-1's placements, which the flow reproduces exactly; hold-3
to hold-8 placed the narrowed slice anew.

Counting
--------

``scripts/hold_cells.py`` (``make check-hold-cells``) reads a final DEF, takes every
cell that the router's hold repair added (instance ``holdN``, which must be a buffer or
delay cell), follows it forward through further hold cells to the pins that its chain
ends at, and counts it by the kind of those ends. It also counts chains by their last
cell. It fails on a DEF it can't read in full, on a hold cell that is not a buffer and
on a connection to an unknown cell; the project's self-test sees each of these fail.

Release-1's final DEFs, cells (and chains):

.. list-table::
   :header-rows: 1

   * - level
     - hold cells
     - scan input
     - data input
     - SRAM pin
     - port or partition pin
     - other
     - several kinds
     - feeding another hold cell
   * - ``afc_slice`` (each of 4)
     - 4,311 (3,975)
     - 3,774 (3,673)
     - 269 (147)
     - 108 (69)
     - 0
     - 149 (77)
     - 11 (9)
     - 336
   * - ``afc_loop``
     - 1,194 (969)
     - 632 (627)
     - 222 (96)
     - 250 (175)
     - 0
     - 83 (66)
     - 7 (5)
     - 225
   * - ``afc_top``
     - 2,239 (1,112)
     - 335 (290)
     - 896 (420)
     - 0
     - 702 (299)
     - 302 (103)
     - 4 (0)
     - 1,127

All were BUFx2 or BUFx4: the kit's delay cells (HB1xp67 to HB4xp67) were barred by the
flow's list of cells not to use. In the block, 20,677 hold cells, 16,063 of them at
scan inputs. The SRAMs had hold cells on 69 of 368 inputs a slice and 175 of 552 in the
loop, not on nearly all of them as the specification expected.

The scan inputs
---------------

The chains were stitched by location after the first placement, before the clock
tree. The clock-tree stage of trial hold-1 (on release-1's placement) timed every link
of every chain before any repair, with scan_en at 1, over the flow's two corners:

.. list-table::
   :header-rows: 1

   * - level
     - links
     - on one leaf
     - skew, 5% to 95% (ps)
     - hold slack at SI: under 0 / 0-5 / 5-15 / 15 up
     - mean slack, one leaf / two leaves (ps)
   * - ``afc_slice``
     - 6,699
     - 2,803
     - -1.8 to +1.7
     - 34 / 315 / 3,177 / 3,173
     - 20.0 / 12.3
   * - ``afc_loop``
     - 2,747
     - 1,916
     - -1.4 to +1.4
     - 0 / 12 / 511 / 2,224
     - 20.2 / 17.3
   * - ``afc_top``
     - 1,412
     - 1,021
     - -1.7 to +1.7
     - 13 / 16 / 182 / 1,201
     - 19.0 / 21.1

Skew between consecutive flops (clock arrival at the capturing flop less that at the
launching one, early arrivals) is small: the tree is balanced to a few ps. What a
link between two leaves loses is the derates on the part of the two clock paths that
they do not share, which common-path pessimism removal cannot give back: in the slice
7.7 ps on average, and more where the paths part near the root. A flop's own clock to
output at the fast corner (about 40 ps into the next scan input) less the 8 ps
uncertainty and the 6.5 ps hold of SI leaves about 20 ps on one leaf. The flow repaired
hold with 15 ps of margin on every path, and in the slice 3,123 of the 3,896 links
between two leaves fell under it.

How far the flow's estimate after the tree stands from sign-off on the scan inputs:
hold slack at each scan input on release-1's layouts, sign-off's extraction less the
flow's placement estimate at the tree stage, both in shift mode at the fast corner:
median -0.5 ps, 1st percentile -5.2 ps (slice) and -7.2 ps (loop), worst -19.4 and
-16.7 ps, over 6,701 and 2,749 scan inputs.

And from the routed layout's own extraction to sign-off's, over every data input,
scan input and chip port with less than 40 ps of hold slack, functional mode, fast
corner: worst -7.2 ps (slice), -2.3 ps (loop), -5.3 ps (top); 1st percentile -2.5,
-1.4 and -3.6 ps; over 8,623, 4,289 and 1,942 ends. The hold ECO aimed at 5 ps on its
own extraction, and the top ended at +4.3 ps in sign-off.

The top
-------

Sign-off's view of release-1's top (partition abstracts, fast corner, functional
mode), read path by path:

* ``smp_data[55]`` to ``smp_pin_data[55]``: the port's budget counts from the mean
  clock arrival, through a reference register whose early arrival is 220.9 ps and
  late one 253.9 ps; the capturing register is clocked at 256.7 ps (late). With 8 ps
  uncertainty and 5.7 ps of hold the data must take 49.5 ps, so three BUFx4 stood on
  the wire, for +12.0 ps.
* ``chip_out_data[0]`` to ``chip_data[0]``: launched at 217.8 ps (early), required
  after the reference's late arrival less common path, 252.0 ps: +47.0 ps with one hold
  cell and two repeaters.
* ``pilot_data[3]`` to the loop's pin: the loop's model asks 49.9 ps of hold after its
  clock pin (169.5 ps); +21.5 ps with two hold cells.

The top's registers are clocked 217 to 257 ps after the clock port, the partitions'
pins about 145 to 170 ps, and the partitions' own registers 90 to 115 ps after their
pins: the top's tree is balanced to the partitions' registers, as the boundary paths
(slice chips into the top's output registers, the top's broadcast copies into the
slices) need. The hold needed at the ports comes from the derates on 240 ps of clock
path, early against late, not from skew between top and partitions, so the tree stays
as it is.

What set the count at the top was the repair itself. On the global routes of trial
hold-1, 66 ends missed the 15 ps margin; the router's hold repair, which by default
also pads ends that meet the margin to keep slack in hand, added 1,036 cells for
them, against 55 with that padding off (the router's option, ``tools/README.rst``), for worst slacks of
+15.4 and +15.1 ps (one session, each try taken back before the next).

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - hold cells slice / loop / top (block)
     - hold ECO cells slice / loop / top
     - result
   * - hold-1
     - chains stitched again in the order of the tree (branch, then leaf, same
       members); scan inputs out of the functional pass and repaired in a shift pass at
       5 ps; delay cells allowed in hold repair
     - 462 / 418 / 1,682 (3,948)
     - 0 / 0 / 0
     - sign-off (slack, electrical, equivalence, rtl, structure; power at the loop):
       all pass; loop setup +32.4 ps, hold +8.5 ps, power 15.71 mW against 15.70
   * - hold-1b
     - repair pads only the ends that miss, at the tree and on global routes
     - 515 / 202 / 1,390 (3,652)
     - 171 / 0 / 716
     - the ECO after routing padded in hand: 716 cells at the top for 3 ends under 5 ps
   * - hold-2
     - the ECO pads only the ends that miss, at 10 ps
     - 400 / 204 / 802 (2,606)
     - 56 / 2 / 14
     - sign-off at the loop: setup +31.3 ps (53.2 at 1.0), hold +9.7 ps, power
       15.721 mW, above 1.0's 15.700: setup repair at the tree, timed with scan_en held,
       resized 734 cells and made 44 more flops SDFHx4
   * - hold-2b
     - as hold-2, the tree stage padding in hand
     - 409 / 238 / 658 (2,532)
     - 24 / 2 / 20
     - not taken: no fewer cells, and one rule for every stage is plainer
   * - hold-3
     - slice core narrowed to 322.380 um; setup and functional hold repaired with
       scan_en free, as before 1.1
     - stopped at the tree
     - 
     - chain 0 ended mid-slice: a branch of the tree spans up to a quarter of the slice,
       and ordering by branches first left the chain's last flop 300 um from
       ``scan_out[0]`` (-357 ps at the tree stage, 5,166 cells resized)
   * - hold-4
     - chains ordered by leaf alone
     - stopped at the tree
     - 
     - the same miss: placement had moved the flops since the first stitch, so a chain
       kept members from the whole slice's height
   * - hold-5
     - each clock's flops shared out again by location after the tree, in equal
       numbers, before ordering
     - 369 / 220 / 520 (2,216)
     - 65 / 13 / 6
     - loop: setup +29.8 ps, hold +9.3 ps, power 15.705 mW, still above 1.0. Slice:
       the workload failed on the final netlist, and sign-off's equivalence found 337
       registers whose next state differed. The re-stitch had moved the input of a
       repeater in front of ``scan_out[0]`` that also fed the old last flop's
       functional loads onto the new last flop. The walk back from ``scan_out`` now
       stops at the first net with other loads.
   * - hold-6
     - the walk back from ``scan_out`` stops at a shared net; power recovery
       (``repair_timing -recover_power``) inside the clock tree stage, before hold repair
     - 358 / 222 / 508 (2,162)
     - 68 / 14 / 18
     - equivalence passes at both partitions. Loop: setup +30.6 ps, hold +9.6 ps,
       power 15.708 mW, still above 1.0 (sequential +0.015 mW, leakage +0.011 mW).
       The recovery took every step back
   * - hold-7
     - recovery at the end of the clock tree stage
     - not counted
     - 
     - the recovery again took every step back; on the same stage's database loaded
       afresh it resized 3,942 of the loop's cells (flow's estimate 45.7 to 42.4 mW,
       SDFHx4 flops 90 to 62, worst setup unchanged)
   * - hold-8
     - recovery at the start of the global routing stage, on the database as loaded
       there
     - 347 / 244 / 621 (2,253), 357 at scan inputs
     - 69 / 38 / 11
     - loop: power 15.800 mW, setup +43.5 ps: the repair on global routes sized the
       flops up again and moved 1,536 cells to SLVT. Recovery taken out
   * - hold-9
     - release 1.0's outline again (the narrowed slice of hold-6 drew 16.309 mW
       against 16.273 at 1.0, +0.065 mW in its new clock tree, and setup fell to
       +62.8 ps); no recovery
     - 391 / 220 / 578 (2,362), 265 at scan inputs
     - 54 / 13 / 82
     - slice: power 16.258 mW, setup +90.2 ps, hold +8.2 ps, IR 0.784%; loop as hold-5.
       Top: sign-off's port check found ``scan_out[0]`` meeting its slice's pin with no
       buffer, now that no hold cell stood there
   * - hold-10
     - a buffer at every scan output of the top
     - 391 / 220 / 587 (2,371), 267 at scan inputs
     - 54 / 13 / 84
     - placement, routing, slack, electrical and clocks pass at all five
       configurations; the figures of these runs were recorded for the release
