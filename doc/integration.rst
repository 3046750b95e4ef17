Lishui-AFC integration
======================

The SoC receives Lishui-AFC as one hard block, ``afc_top``, of 418.338 x 212.22 um in
ASAP7. It holds four ``afc_slice`` partitions and one ``afc_loop`` partition, and their
layouts are merged into its GDS. The block runs on ``core_clk`` at 1.125 GHz and on
``ring_clk`` at 50 MHz, and it is configured over the SoC's register ring. What happens
at the ports is specified in the Lishui-AFC interface, and the structure and budgets
in the Lishui-AFC specification.

Release 1.2
-----------

Release 1.2 (run release-4) is built from the same RTL as releases 1.0 and 1.1 on
narrower partitions, at the specification's utilization (Lishui-AFC specification,
section Sizes and margins). For the integrator:

* The block is 418.338 x 212.22 um, 13.878 um narrower than before. The height, the
  edges that carry pins and the order of the pins are unchanged.
* The west pins keep their positions. The south pins move with the narrower slices and
  are spread over the stretches between the block's supply straps, so their pitch is
  uneven (table below).
* The supply straps keep their width and pitch over the narrower die, and the feed
  points of the drop analysis follow them (section Supply).
* ``core_clk`` reaches the partitions through a fixed trunk of buffers, and the top's
  flops are clocked about as early as in release 1.0 (section Clocks).
* The registers of the chip outputs are clocked about 20 ps after the top's other flops
  (fast corner), so that the chip outputs hold against the block's mean clock arrival,
  which the slices' registers set (section Clocks).
* Every pilot port now has a buffer at its pin, as the scan and reset ports do.
* The scan chains keep their ports and lengths. Their order inside the levels follows
  the new placement, so the tester's patterns must be generated again.

Release 1.1
-----------

Release 1.1 (run release-2) is built from the same RTL as release 1.0 and takes out
most of its hold cells (Lishui-AFC specification, section Sizes and margins). For the
integrator:

* The outline, the pins, their layers and their positions were those of release 1.0, and
  so were the supply straps and their feed points.
* The scan chains are stitched in another order inside each level. Each chain keeps its
  ports and its length, so the tester's patterns must be generated again from the new
  netlist, but the shift sequence and its length do not change.
* Every ``scan_out`` port now has a buffer at its pin, as every ``scan_in`` had.
* The clock tree of the top came out two levels deeper: ``core_clk`` reaches the top's
  flops 26 ps (fast) to 44 ps (slow) later than in release 1.0, on average, and the
  table below gives the new figures. The port budgets count from this insertion, so the
  SoC's flops on the ports move with it.
* Hold at the ports under the hand-off SDC is at least +5.6 ps (release 1.0: +0.8 ps).
* Power and drop figures are those of the section Supply.

Outline and pins
----------------

The origin is the south-west corner. Signal pins sit on the south and west edges, and
the north and east edges have none. A south pin is a 0.024 x 0.45 um shape on M5, and
a west pin a 0.5 x 0.024 um shape on M4. Positions are pin centers, taken from the
final layout of release 1.2 (run release-4). South pins stay 72 nm clear of the block's
M7 supply straps, whose via stacks land on M5 just above the pins' ends, so no pin
lies under a strap pair.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``chip_valid[k]`` and ``chip_data[34k+33:34k]``, k = 0 to 15
     - south
     - M5
     - x 11.196 to 331.932. Group k is ``chip_valid[k]`` and then its data from bit
       34k+33 down to bit 34k, west to east, mostly at a pitch of 0.480 um, 0.432 um in
       places, with a gap of about 2.2 um where a pair of supply straps passes over. The
       groups follow each other from west to east. Groups 4l to 4l+3 lie under lane l of
       the slices.
   * - ``pilot_valid``, ``pilot_data[45:0]``
     - south
     - M5
     - x 362.364 to 384.924, valid first, then bit 45 down to bit 0, at 0.384 to
       0.432 um with gaps of 2.1 um at the straps
   * - ``smp_valid``, ``smp_data[63:0]``
     - south
     - M5
     - x 385.356 to 417.132, valid first, then bit 63 down to bit 0
   * - ``scan_out[9]``, ``scan_out[8]``, ``scan_in[9]``, ``scan_in[8]``
     - west
     - M4
     - y 2.076 to 8.652, south to north
   * - ``scan_out`` 0 to 7, 10, 11
     - west
     - M4
     - y 10.860 to 30.540, south to north
   * - ``scan_in`` 0 to 7, 10, 11
     - west
     - M4
     - y 32.748 to 52.476, south to north
   * - ``test_mode``, ``scan_en``, ``ring_rst_n``, ``core_rst_n``, ``ring_clk``,
       ``core_clk``
     - west
     - M4
     - y 54.636, 56.844, 59.052, 61.212, 63.420, 65.580
   * - ``ring_out_data[31:0]``, ``ring_out_valid``
     - west
     - M4
     - y 67.788 (bit 0) to 135.660 (bit 31), valid at 137.868
   * - ``ring_in_data[31:0]``, ``ring_in_valid``
     - west
     - M4
     - y 140.028 (bit 0) to 207.948 (bit 31), valid at 210.108

The order follows the finger bank's streams, which run along the south side of the
block, and the ring and test controls, which come from the west. The pin script of the
top (``flow/afc_top/pins.tcl``) places them, and the table above is what it gave.

Bits 26 to 29 of every chip word are constants, because they are the lane and slice of
the group (Lishui-AFC interface, section Chip word). The netlist ties these 64 outputs to
tie cells through buffers. They have no timing arc in the Liberty view, so a timer
reports them as unconstrained endpoints.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 888.8 ps
     - datapath, configuration and every partition
   * - ``ring_clk``
     - 20 ns
     - the ring node and its reset synchronizer only, asynchronous to ``core_clk``

In scan shift both clocks run at 100 MHz. The two clocks cross only through two-flop
synchronizers (specification, section Clocking), so the SoC needs no phase relation
between them.

Each clock has its own tree inside the block, from the pin to the flops of the top and
to the clock pin of each partition, whose own tree continues inside. The port budgets
count from the mean insertion delay of the block's flops, so the SoC's flops on these
ports should be clocked at about that delay. The table gives the insertion from the
clock pin to the top's own flops (1,346 on ``core_clk``, 143 on ``ring_clk``), measured
on the final layout of release 1.2 (run release-4), with sign-off's extraction and the
constraints' 5% derates (``make handoff``). The early figures are derated down and the
late ones up. The early and late means of release 1.1 (run release-2) and release 1.0
(run release-1) follow in brackets, in that order.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 22 22 14

   * - Clock
     - Corner
     - Earliest (ps)
     - Early mean (ps)
     - Late mean (ps)
     - Latest (ps)
   * - ``core_clk``
     - slow
     - 312.5
     - 346.4 (382.8, 339.2)
     - 400.0 (441.0, 390.9)
     - 438.8
   * - ``core_clk``
     - typical
     - 238.7
     - 264.8 (294.0, 261.6)
     - 304.6 (337.4, 300.5)
     - 334.0
   * - ``core_clk``
     - fast
     - 197.0
     - 218.8 (243.7, 217.8)
     - 250.7 (278.7, 249.4)
     - 274.7
   * - ``ring_clk``
     - slow
     - 47.2
     - 48.5 (50.0, 49.5)
     - 58.2 (59.9, 59.2)
     - 59.0
   * - ``ring_clk``
     - typical
     - 36.1
     - 37.5 (38.6, 38.3)
     - 44.5 (45.7, 45.4)
     - 45.3
   * - ``ring_clk``
     - fast
     - 29.9
     - 31.3 (32.2, 32.0)
     - 36.8 (37.8, 37.6)
     - 37.7

Release 1.1's tree to the partitions' pins came out two levels deeper than 1.0's, and
the top's flops, which are balanced to the partitions' registers, followed it. From
release 1.2 a fixed trunk of buffers carries ``core_clk`` to the partitions' pins, and
the insertion is back to about 1.0's. The 496 registers of the chip outputs then hang
on a later branch, a BUFx2 and a BUFx6f after each of their leaves, about 20 ps after
the top's other flops at the fast corner: flat, the chip outputs' budgets count from
the mean arrival over every register of the block, which the slices' 27,276 registers
set 8 to 19 ps after the top's flops, and without the branch the chip outputs missed
hold there by 7.2 ps. So the latest figures above are the chip outputs' registers, and
sign-off reads the skew among the top's own flops as 72.7 ps in release 1.2 (23.5 ps in
release 1.0, 40.3 ps in 1.1); the registers on port paths stay within 35.5 ps of the
mean, against sign-off's 44.4 ps. Hold at the ports under the hand-off SDC is at least
+8.84 ps in release 1.2 (``ring_in_data[28]``, fast; +7.15 ps before the branch).

The Liberty view carries the block's insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on its clock pins. A timer applies them only to a
propagated clock, so the block's clocks must be propagated wherever its Liberty view is
used. With ideal clocks the arcs lack the insertion, and on release 1.0's views at the
slow corner hold at the chip outputs read -314 ps and setup at ``scan_in[8]`` -241 ps
(not measured again on release 1.1's).

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may change at any time relative to
the clocks. Each enters its own two-flop synchronizer, and ``test_mode`` bypasses
the synchronizers in test. ``core_rst_n`` must stay low for at least 144 ``core_clk``
cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles, with both clocks running.
A reset of both needs both lengths. What each reset clears, and what the ports show
during and after it, is given in the specification, section Resets, and in the
Lishui-AFC interface, section Where requests meet.

Register ring
-------------

The block is one node of the SoC's register ring, on ``ring_clk``. A packet is two
beats, a header and a data beat, and the node executes a request whose hop count
arrives as 0. Addresses are 14 bits: user registers at ``addr[13:12]`` = 00, with the
user in ``addr[11:4]``, and global registers (CTRL, the status counters and ID) at
``addr[13]`` = 1. ID reads 32'h4146_4301. The header, the node's handling of requests
during a core reset, and every register are given in the Lishui-AFC interface, sections
Register ring and Register map.

Supply
------

The block's supply pins are its M7 straps, 39 for each rail, 0.544 um wide at a pitch
of 10.8 um, running north to south over the whole block (y 0.51 to 211.69 um). The
VSS straps are centered at x = 2.540 + 10.8k um and the VDD straps at
x = 3.532 + 10.8k um, for k = 0 to 38 (release 1.0 and 1.1 had 40, k = 0 to 39). Below M7 the top's grid reaches each partition's
M6 straps and the M1 and M2 rails in the channels (specification, section Power grid).

The SoC's grid must land on every M7 strap at intervals of 20 um or less. The drop
figures below assume east-west M8 straps with one of each rail every 20 um, VDD at
y = 5 + 20j um and VSS at y = 15 + 20j um, joined to each M7 strap of the same rail where
they cross. These are the feed points in ``signoff/afc_top.sources.toml``, which
``scripts/power_sources.py`` writes from the routed layout.

The static drop limit is 3% of the supply per rail. The drops of the top and of a
partition add, so the specification gives a partition 1.0% and the top 2.0%
(``signoff/afc_slice.limits.toml``, ``afc_loop.limits.toml`` and
``afc_top.limits.toml``), counted from those feed points as ideal sources. Release
1.2 measured 0.538% in the slice, 0.733% in the loop and 1.970% in the top (release
1.1: 0.784%, 0.381% and 1.906%; release 1.0: 0.782%, 0.381% and 1.907%), so the worst
path from a feed point to a cell is 2.70% (through the loop). The 3% is taken up inside the block, so any drop in the SoC's grid down to the M8 straps comes on top of these figures and
must be budgeted by the SoC.

Routing layers
--------------

The partitions route on M2 to M6 and the top on M2 to M7, supply included. The LEF
abstract blocks M1 to M7 over the whole outline, so the SoC may route over the block on
M8 and above, and reaches the signal pins at the block's edges on M4 and M5.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock arrival at the
block's flops (the insertion above). For example the sample port has 400 ps from that
arrival to the pin for the SoC's flop and wire, and the chip port asks for 311 ps after
the pin for the SoC's wire and setup. Every minimum is 0, so data at an input must not
change before the mean arrival, and an output changes no earlier than that. Both modes
also take 27 ps of setup and 8 ps of hold uncertainty, 5% early and late derates on
cells and wires, a BUFx4_ASAP7_75t_L driving every input and 4 fF on every output.
The SRAMs inside the partitions keep their derates by corner (section Timing budgets of
the specification) in the partitions' Liberty views, so the hand-off SDC carries no
SRAM derate of its own.

.. list-table::
   :header-rows: 1
   :widths: 38 14 8 20 20

   * - Ports
     - Clock
     - Dir
     - Functional max (ps)
     - Scan shift max (ps)
   * - ``smp_valid``, ``smp_data``
     - ``core_clk``
     - in
     - 400
     - 4,000
   * - ``pilot_valid``, ``pilot_data``
     - ``core_clk``
     - in
     - 356
     - 4,000
   * - ``chip_valid``, ``chip_data``
     - ``core_clk``
     - out
     - 311
     - 4,000
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - in
     - 8,000
     - 4,000
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - out
     - 8,000
     - 4,000
   * - ``scan_in`` 0 to 10
     - ``core_clk``
     - in
     - 300
     - 4,000
   * - ``scan_out`` 0 to 10
     - ``core_clk``
     - out
     - 300
     - 4,000
   * - ``scan_in[11]``
     - ``ring_clk``
     - in
     - 300
     - 4,000
   * - ``scan_out[11]``
     - ``ring_clk``
     - out
     - 300
     - 4,000

The reset ports are asynchronous. Only their wire to the first synchronizer stage is
bounded, by a maximum delay of 888.8 ps counted without clock latency, and hold is not
checked. ``scan_en`` and ``test_mode`` are static, 0 in functional mode and 1 in scan
shift, and are not timed. The paths between the two clocks inside the
block carry a maximum delay of 888.8 ps without clock latency and no hold check
(``constraints/afc_top_func.sdc`` gives the reasons).

Hand-off views
--------------

``make handoff`` writes the views of stepping A to ``build/handoff/a``, and
``make handoff STEPPING=b`` those of B to ``build/handoff/b``. They are taken from each
level's final layout and from its sign-off run, and the build stops when one of these
is missing, since ``make signoff`` is what makes them. For B the loop and the top are
read from their B layouts and B sign-off runs, and the slice from A's. ``MANIFEST`` lists
every file with its SHA-256 and the commit that it was built from. The views are never
committed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``gds/afc_top.gds``
     - final layout of the top with the partitions' layouts merged in
   * - ``lef/afc_top.lef``
     - abstract of the block: pins, M7 supply straps, M1 to M7 blocked
   * - ``lib/afc_top_CORNER.lib``
     - timing view of the block at one corner
   * - ``verilog/afc_top.v``
     - final netlist of the top, in which the partitions are instances of ``afc_slice``
       and ``afc_loop``
   * - ``spef/afc_top_CORNER.spef``
     - parasitics of the top
   * - ``sdc/afc_top_MODE_CORNER.sdc``
     - constraints in mode ``func`` or ``shift`` at one corner
   * - ``lef/``, ``lib/``, ``verilog/``, ``spef/`` of ``afc_slice`` and ``afc_loop``
     - the partitions' abstracts, timing views, netlists and parasitics, for timing
       the block flat

The corners are slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF,
0.77 V, 0 C). Each Liberty view of the block is written by the router from the final
layout in a session of its own, because with several corners loaded the fast view takes
the slow clock-to-output. It is written from the functional constraints without their
driving cells, which the timing model would otherwise count into every arc, and the
check below times both modes with it. The parasitics are those of the level's sign-off
run. It extracts once, with the kit's only rule set, so the three corner files of a
level are the same extraction. With ``HANDOFF_SPEF=flow`` the layout flow's own
extraction is taken instead.

The project's constraints set the port delays against the mean clock arrival through a
script of the sign-off command, which the SoC's timer does not have. The hand-off SDC
files, written by ``handoff/plain_sdc.tcl``, hold plain numbers in its place.
Each delay counts from the clock edge at the block's clock pin, and is the budget plus
the mean insertion for an input, or minus it for an output, taking the late mean for a
``-max`` delay and the early mean for a ``-min`` delay. For example at the slow corner
the sample port's ``-max 400`` becomes 400 + 400.0 = 800.0 ps and the chip port's
``-max 311`` becomes 311 - 400.0 = -89.0 ps (release 1.2). The project's constraints
take one flop near the mean as their reference instead. At the slow corner of release
1.0, for one port of each group, setup and hold slack under the hand-off files differed
from those under the project's constraints by at most 28 ps; that comparison was not
repeated on release 1.1.

``make handoff-check`` loads every view set into fresh timing sessions. It reads the GDS
with KLayout and checks its top cell, its outline against the LEF and each partition's
layout and count. Then, for each mode and corner, sta times the netlist with its
parasitics and the partitions' Liberty views, and openroad times the block's LEF and
Liberty view alone under a wrapper, each with the hand-off SDC and propagated clocks. A
view that does not load, a negative setup slack, a hold slack under 5 ps, a path group
with no path or an unconstrained endpoint fails the check. The 64 constant chip bits are the only endpoints
accepted without a path, and only because the netlist run finds each of them tied to a
constant. Reports go to ``build/handoff/STEPPING/check``. ``make handoff-check-selftest``
gives the check an SDC without the sample port's delays, one whose chip output hold
cannot be met, and a Liberty view cut short, and fails unless all three are refused.

Steppings A and B
-----------------

B changes the loop partition by spare cells and metal only (specification, section
B stepping). The integrator updates only in slots whose pilot power reaches the CTRL
squelch field, which A holds but ignores, and a pilot with the new-path flag is stored
but not differenced (Lishui-AFC interface, section B stepping). Software that leaves the
squelch field at its reset value of 0 sees no change from the squelch.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - View
     - B against A
   * - pins, outline, LEF abstracts, supply straps
     - the same
   * - top netlist and slice views
     - the same
   * - loop netlist and layout
     - the ECO's cells and wires
   * - loop Liberty and parasitics
     - written again from B's loop
   * - block GDS
     - merged again with B's loop
   * - block Liberty, insertion and SDC
     - written again, because the top's views see the loop's
