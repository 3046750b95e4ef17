outline-1: the outline at the specification's utilization
==========================================================

Release 1.1 kept release 1.0's outline, which had been sized for the 20,677 hold cells
that 1.1 took out, so its slice stood at 49.8% and its loop at 53.0% against the
specification's 52% and 54%. These trials narrow both cores from the same RTL, clear the
router's own DRC check at every level, and give the top's clock a fixed trunk to the
partitions. Trials ran on clones of the commits named, with release 1.1's synthesis, on
4 threads a level; figures are sign-off's (``--only slack,power,clocks``) on each
trial's routed layouts unless a line says otherwise.

Sizing
------

The cores are sized from release 1.1's routed areas at a quarter point under each
target (specification, section Sizes and margins): the slice at 5,965 sites (322.110 um)
and the loop at 1,353 sites (73.062 um), heights unchanged, and the top follows at
418.338 x 212.22 um. On the final layouts (trial outline-8) the utilization check reads
51.79% and 53.76%. The taps did not scale with the width as the calculation assumed
(2,284 and 1,904 as before), and the cell area moved by +4.5 and +2.8 um2, so both
figures sit near the middle of the band.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - commit
     - change
     - slice setup / hold / power
     - loop setup / hold / power
     - top setup / hold
     - router violations
   * - release 1.1
     - 17c38d0
     - (run release-2)
     - +90.2 / +8.2 ps / 16.258 mW
     - +29.8 / +9.3 ps / 15.705 mW
     - +60.2 / +9.8 ps
     - 2 / 3 / 36
   * - outline-1
     - f11f11a
     - narrowed outline on 1.1's flow
     - +51.5 / +9.3 / 15.536
     - +25.8 / +9.7 / 15.680
     - +83.6 / +5.1
     - 5 / 1 / 36
   * - outline-2
     - f11f11a
     - slice tree built with ``-balance_levels``
     - database equal to outline-1's
     - 
     - 
     - 
   * - outline-3
     - f11f11a
     - slice tree skew bound 15 ps (10 ps gave the same tree)
     - +73.9 / +2.3 / 16.299
     - 
     - 
     - 
   * - outline-4
     - 8879eda
     - south pins clear of the supply straps
     - +56.0 / +9.3 / 15.554
     - +33.1 / +9.1 / 15.672
     - +86.7 / +7.8
     - 0 / 0 / 0
   * - outline-5
     - outline-4 and the trunk
     - the top's clock trunk
     - 
     - 
     - +77.3 / +8.8
     - - / - / 0
   * - outline-6
     - d8c4210
     - and the top's hold ECO at 15 ps
     - 
     - 
     - +77.2 / +13.3
     - - / - / 0
   * - outline-7
     - 8879eda
     - slice tree skew bound 20 ps
     - final layout equal to outline-4's
     - 
     - 
     - 
   * - outline-8
     - 436f68b
     - clean build, a buffer at every pilot port
     - as outline-4
     - as outline-4
     - see release-3
     - 0 / 0 / 0

Router violations
-----------------

Release 1.1's router check left 2 violations in the slice, 3 in the loop and 36 at the
top, all M5 spacing between a south-edge pin and VSS. The project's records named only
the loop's 3. M5 must keep 72 nm from any shape wider than 25 nm, corner to corner
(the technology LEF's spacing table), and a south pin ends at y 0.45 um while the grid's
vias land on M5 at the first row's VSS rail from y 0.517 (partitions) or 0.513 um (top).
Where a pin fell under a strap pair, the gap was 63 to 67 nm. An earlier cut of the pins
from 0.5 to 0.45 um had met only the 40 nm end-to-end rule::

   violation type: Metal Spacing
       srcs: net:pilot_data[37] net:VSS
       bbox = (27.7920, 0.4500) - (27.8160, 0.5170) on Layer M5

South pins are now spread over the stretches that keep 72 nm clear of every strap pair,
whose width, spacing, pitch and offset each level states once (``PDN_STRAPS``) for its
grid and its pins. Order, edges and ranges are kept. The slice's chip pins moved by at
most 0.43 um and the loop's pilots by at most 0.34 um, and the top's chip, pilot and
sample pins by up to 1.4 um with the least pitch down from 0.576 to 0.432 um. The
routing stage now fails on any violation in the router's last report
(``scripts/route_violations.py``), and so does B's ECO.

Setup of the slice
------------------

The narrowed slice lost 34 ps of setup against release 1.1 (+56.0 ps in outline-4 and
-8). Its worst paths are the phase accumulator's adder chains, whose worst release 1.1
met by +94 ps (``phase1_index[9]`` by +112 ps). The logic is alike (20 cells, 757 ps from
clock to data), and the loss is in the clock: the launching flop
``u_phase.product_sum[12]`` is clocked 39 ps after the capturing
``u_phase.phase1_index[9]`` at the slow corner. Both branches are five buffers deep, but
the launching one is loaded more (55.7 against 47.1 fF on its fourth buffer, 43 against
40 sinks on its leaf). On this core the tree builder uses the 25 ps skew bound that the
flow gives it:

.. list-table::
   :header-rows: 1

   * - tree (slow corner, the builder's estimate)
     - release 1.1
     - outline-1
     - outline-3 (bound 15 ps)
     - outline-4 and -8
   * - depth, leaf buffers
     - 6, 445
     - 4 to 5, 450
     - 6, 455
     - 5 to 6, 440
   * - latency, skew (ps)
     - 217.5 to 225.8, 8.3
     - 183.9 to 209.8, 25.9
     - 234.5 to 244.2, 9.7
     - 224.2 to 247.9, 23.7
   * - clock wire (um), per sink
     - 12,715, 1.78
     - 12,228, 1.71
     - 12,795, 1.79
     - 12,570, 1.76
   * - buffers above the leaves, their power
     - 102, 1.069 mW
     - 
     - 101, 1.058 mW
     - 13, 0.289 mW
   * - clock power of the slice
     - 3.963 mW
     - 3.226 mW
     - 3.992 mW
     - 3.231 mW

The balanced trees carry about 90 more buffers above the leaves, which hold the
ungated branches back to the clock gates' delay, and those draw 0.77 mW in each slice.
Three attempts at the skew: ``-balance_levels`` (outline-2) changed nothing, since the
builder already balances gated branches against the rest; a bound of 15 ps (outline-3)
built the balanced tree, for +73.9 ps of setup but 0.76 mW more per slice and a scan
input (``cfg_wdata_q[3]/SI`` from ``scan_in[0]``) at +2.3 ps of hold, under the +5 ps
target; a bound of 20 ps (outline-7) gave the same tree as 25. We keep the bound at
25 ps: setup is met by +56 ps at every corner, hold by +9.3 ps, and the four slices
draw 2.8 mW less than release 1.1's.

Release 1.1's trial hold-6, which narrowed the slice on a flow that still had power
recovery inside the tree stage, drew 0.065 mW more in its clock tree. Its database was
not kept, so that tree was not read again. On the present flow the narrowed slice's
tree draws 0.73 mW less than release 1.1's, for the reason above.

The loop lost 4 ps on the narrowed outline in outline-1 (+25.8 ps) and gained 3 ps with
the new pins (+33.1 ps), both within the 10 ps that call for a look at the paths.

The top's clock tree
--------------------

Release 1.1's tree was two levels deeper than 1.0's. The sink set (1,351 on
``core_clk``), the settings, the partitions' insertion in their views (+1.3 and -0.6 ps)
and the re-stitched chains were all ruled out, and rerunning the tree on each release's
own placement reproduced each tree exactly. The difference lies in the branch that the
builder hangs the partitions' clock pins on: in 1.1 the path to the slices' pins gained
two buffers, with a detour east to x = 222 um and back, and the path to the loop's pin
three. The builder then delays every flop of the top to the pins' arrival plus the
partitions' insertion, so the top's flops moved with that branch. Crossing the two
releases' placements and views gave yet other trees (206 to 457 ps of latency), and
the distance between buffers moved the flops' late mean between 405 and 462 ps with no
trend: the branch is unstable under small changes of its inputs.

The top now builds that branch itself before the tree, as six fixed BUFx12f buffers
placed from the partitions and the port (``flow/afc_top/clock_trunk.tcl``). The builder
sees the trunk as one sink and balances the top's flops to it as before.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` at the top (sign-off)
     - release 1.0
     - release 1.1
     - outline-4 (no trunk)
     - outline-6 (trunk)
   * - builder's depth, latency (ps)
     - 7 to 17, 207.8 to 404.6
     - 9 to 19, 243.8 to 448.8
     - 8 to 19, 225.9 to 451.2
     - 4 to 16, 155.5 to 388.1
   * - insertion at the top's flops, slow (ps)
     - 372.8
     - 419.8
     - 402.5
     - 368.3
   * - skew at the top's flops (ps)
     - 23.5
     - 40.3
     - 23.2
     - 28.1

With the trunk alone, hold at the top's ports under the hand-off constraints was +3.17 ps
at ``scan_in[11]`` (outline-5), and without it +3.76 ps at ``smp_pin_data[6]``
(outline-4). The hand-off counts port budgets from the mean insertion, which sat 3 to
6 ps ahead of the reference register that the project's constraints take at the fast
corner, so the hold ECO's 10 ps came out that much lower there. The top's hold ECO now
aims at 15 ps, which gave +8.55 ps at ``ring_in_data[18]`` (outline-6).

Pilot ports
-----------

Sign-off's port check failed on outline-6's top: ``pilot_data[5]`` met the loop's pin
with no cell in front. The pilots run straight to the loop's pins, and only hold cells
had stood in front of them; the new margin left one without. Every pilot port now gets a
buffer at its pin, as the scan and reset ports do (outline-8).

Not done
--------

- The slice's setup stays 34 ps under release 1.1's, by choice (above).
- Trial hold-6's tree was not read again.
- outline-3 ran on the pins before the fix, so its figures are on a slightly different
  placement from outline-4's.
