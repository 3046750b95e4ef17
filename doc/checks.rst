Lishui-AFC layout checks
========================

These checks hold each level's final layout to the targets of the specification that
the sign-off command does not judge in our terms: the SLVT share, utilization, the top's
channels, the spare cells for the B stepping, the hold cells, clock-pin slew, and timing
flat across the partitions. Each is a script that reads the final layout of a level, prints its
figures and exits with 0 when the target is met, 1 when it is missed, and 2 when an
input is missing or can't be read. A check that can't run therefore fails.

Running them
------------

``make signoff-scripts`` runs every check on every level where it applies, carries on
past a failure and names the checks that failed. Each check also has its own target.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Runs
   * - ``check-slvt``
     - SLVT share of the slice, the loop and the top, and flat over the top
   * - ``check-utilization``
     - utilization of each partition within half a point under its target (the top's figure is printed, not judged)
   * - ``check-channels``
     - channel widths of the top
   * - ``check-spares``
     - spare clusters of each level
   * - ``check-hold-cells``
     - hold cells of each level by where their chains end, and the block's sum
   * - ``check-clock-slew``
     - clock-pin slew of each level in both modes at the slow, fast and typical corners
   * - ``flat-timing``
     - setup and hold of each level in both modes at the three corners, the top flat
   * - ``worst-paths``
     - worst setup and hold path of each level from the flat runs (a report, not a check)
   * - ``check-scripts-selftest``
     - every check on small layouts that it must pass or refuse

A target ending in the level, mode and corner runs one timing session, for example
``make flat-timing-afc_top-func-fast``. The timing sessions are independent, so
``make -j3`` runs three at a time. Each takes a few seconds for a partition and under
half a minute for the flat top.

The checks read the flow's results in ``build/flow/LEVEL/results/asap7/LEVEL/base``
(``6_final.def`` and ``6_final.v``), the partitions' abstract LEFs beside them, and the
extraction of the sign-off run of each level in ``build/signoff/LEVEL/parasitics``
(``SS.spef``, ``FF.spef`` and ``TT.spef`` for the slow, fast and typical corners). Every
input can be set on the make command line, with ``FINAL_DEF_LEVEL``,
``FINAL_NETLIST_LEVEL``, ``ABSTRACT_LEF_LEVEL``, ``SPEF_DIR_LEVEL`` or
``SPEF_LEVEL_CORNER``. To time with the flow's own extraction instead, set each
``SPEF_LEVEL_CORNER`` to that level's ``6_final.spef``. Reports go to
``build/checks``.

SLVT share
----------

``check_slvt.py`` counts the standard cells of the final DEF, leaving out taps, fill
and decap cells (LEF class ``CORE WELLTAP`` and ``CORE SPACER``) and every macro, and
counts as SLVT each cell whose name ends in ``_ASAP7_75t_SL``. Spares, ties, clock
buffers and hold buffers are all counted. At most 28% may be SLVT in each level. For
the top the share is also taken flat, as the top's own cells plus each partition
instance's count from that partition's final DEF, which must be given for every
partition instance the top holds.

Utilization
-----------

``check_utilization.py`` adds the area of the standard cells, taps and spares to that
of the macros (SRAMs, and at the top the partitions) and divides by the core area, which
is the box around every row of the DEF. Fill and decap cells are left out. The
specification gives each partition a planned utilization, so the check holds the
slice between 51.5% and 52% and the loop between 53.5% and 54%, half a point below
the target up to it. A core sized for cells that have since gone fails as surely as
an overfull one: release 1.1's slice (49.77%) fails the band. The top's figure is
printed only, since its partitions fill most of it. Areas come from the LEF sizes, so a cell placed outside
the core still counts.

Router violations
-----------------

``route_violations.py`` ends the routing stage of every level. It reads the router's
DRC reports in the order the stage writes them (detailed routing, then the hold ECO
of each mode, which writes one only where it reroutes), takes the last one present and
fails on any violation in it. Release 1.1 ended routing with 2 violations in the slice,
3 in the loop and 36 at the top, all M5 spacing between south-edge pins and the ground
grid, and each would now stop the flow. The B stepping's ECO fails in the same way on
any violation left in its report, not only on the nets that it reroutes.

Top channels
------------

``check_channels.py`` takes the placed box of each partition in the top's final DEF
(its origin and orientation, with the size from the partition's abstract LEF) and, for
each side of each partition, measures the gap to the nearest partition that faces that
side, or else to the core edge. That covers the west and south channels, the channel
between the slices and the loop, the gaps between strips and the slivers on the north
and east. Every gap must be 10 um at most, and overlapping partitions fail. What lies
in a channel (cells, blockages, routing) is not looked at.

Spares
------

``check_spares.py`` finds the spare clusters by name, ``spare_K_KIND``, and checks
each kind's cell whatever its Vt.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Kind
     - Cell
     - Counted as
   * - ``nand2``
     - NAND2x1
     - NAND2
   * - ``nor2``
     - NOR2x1
     - NOR2
   * - ``xor2``
     - XOR2x1
     - XOR2
   * - ``inv``
     - INVx1
     - inverter
   * - ``mux2_ao22``, ``mux2_inv``
     - AO22x1, INVx1
     - one MUX2, when both are there and the inverter's output is on the AO22's B1
   * - ``flop``
     - SDFHx1
     - scan flop
   * - ``tie``
     - TIELOx1
     - not a spare, it holds the cluster's inputs low

The spares' area without the ties must be at least 2% of the level's standard-cell
area, which is counted as for the SLVT share (spares and ties included, taps, fill,
decap and macros left out). Every other standard cell must have each of the six
functions within 20 um, centre to centre. For the MUX2 both cells of the pair must be
that close. At the top only the top's own cells are held to the top's own spares,
because the partitions carry their own. Every spare input must be on a net driven by a
tie cell alone, except the AO22's B1, which is driven by its own inverter, and every
flop's CLK must be on a net that the DEF marks as a clock net. No spare output may
drive anything but the pair's B1, and a spare tie may drive only spare inputs. Which
flop is on which clock, and whether a spare will meet timing once used, are left to the
stepping's own checks.

Hold cells
----------

``hold_cells.py`` reads a level's final DEF and takes every cell that the router's hold
repair added: its instance name is ``hold`` and a number, and it must be a buffer or a
delay cell (one input, one output), or the check fails. From each, it follows the
output forward through further hold cells to the pins where the chain ends and counts
the cell by their kind: a flop's scan input (SI), a flop's data input (D), an SRAM pin,
a port of the level or a pin of a partition, any other cell input, or several kinds.
It also counts chains by their last cell and the cells of each master, and writes the
counts to ``build/checks/hold-cells/LEVEL.json``. ``check-hold-cells`` then adds the
levels up, the slice four times, and holds the block to at most 5,000 hold cells, 1,000
of them at scan inputs (specification, section Sizes and margins). A DEF that can't be
read in full, a net that names a cell the DEF does not place, or a pin the cell does not
have fails the check.

Clock-pin slew
--------------

``clock_slew.tcl`` reads the level's final netlist, the partitions' netlists at the
top, and the extraction of every level, applies the mode's constraints
(``constraints/LEVEL_MODE.sdc``) with propagated clocks, and takes the slew at every
clock pin that a clock reaches. A clock pin is an input that Liberty marks as a clock,
so register and SRAM clocks and clock-gate inputs count, and tree buffers do not. Each
pin's limit is its Liberty ``max_transition``, or the library's default (320 ps for
the cells and 227 ps for the SRAMs), and a ``set_max_transition`` on the design or on
clock paths in the constraints lowers it. Our constraints set none, so the check
reports the worst slew against Liberty, which is far looser than the 60 ps at the
typical corner that sign-off asks of ASAP7 clocks. The report names the worst pin and
the pin with the least margin.

Flat timing
-----------

``flat_timing.tcl`` reads the same netlists, Liberty and constraints. At the top it
reads the top's extraction and then each partition's under every instance of it, so
the top's nets and the partitions' nets join at the partitions' pins and no abstract
is used. It reports setup and hold WNS and TNS and the three worst endpoints of each,
and fails on negative setup slack and on hold slack under 5 ps. It also fails when a driver that has loads is not
annotated, or is annotated only in part (a net that a partition's extraction leaves
open at a pin with no top net to meet it). Drivers of constants and of nets without
loads are left out. Unconstrained endpoints fail too, except pins held constant and
input ports that drive nothing. The Liberty files are the kit's LVT and SLVT sets for
the corner and the SRAMs' typical views, which the constraints of every level derate by
corner (1.40 late at the slow corner, 0.75 early at the fast one), the top's included.

Each run also writes its worst setup and hold path with every cell's input pin.
``worst_paths.py`` (``make worst-paths``, after the flat runs) gives for each level the
worst setup path at the slow corner and the worst hold path at the fast corner, over
both modes, with start, end, slack, logic levels and the split of the data path's
delay between cells (a cell's output line) and wires (an input pin's line). It judges
nothing, and fails only when a report is missing or holds no complete path.
Partitions alone are timed the same way, with no sub-blocks.

The timer is the router's. On early edges it counts the inputs of a gate that switch in
the same window as switching together, which sign-off's timer does not, so on a full
adder or an XNOR it can read hold up to 20 ps shorter than sign-off (run hold-eco-1).
We keep that reading, and the layout flow's hold ECO stage pads the paths it shows.

Self-test
---------

``make check-scripts-selftest`` writes small DEFs, netlists, extractions and
constraints into ``build/checks/selftest`` and runs every check on them. It requires
each check to pass a good case and to fail each bad one with the expected line, for
example a slice of 2 SLVT cells in 3, two partitions 12 um apart, a spare cluster
without its MUX2 inverter or with its flop off the clock net, a partition without its
extraction, a top net missing from the top's extraction, a period too short, an
output without a delay, and a clock net loaded until its slew passes Liberty's limit.

Scan shift and reset
--------------------

Two gate-level checks run each level's final netlist in the four-state simulator,
without delays, with the kit's cell models and the testbench's models of the SRAMs
and the clock gate (``make check-scan-shift`` and ``make check-reset-x``, through
``tools/``).

``scan_shift.py`` traces every chain from ``scan_in`` to ``scan_out`` through the scan
flops and the inverters between them, through the partitions at the top, and requires
every scan flop but the spares to be on exactly one chain of its own clock. It then
holds ``scan_en`` and ``test_mode`` high and shifts a marker pattern through each
chain, and compares what leaves ``scan_out``, allowing for the inversions it counted,
after exactly the chain's length. It fails on a mismatch, an unknown value, a missing
or untraceable chain, or chains ending at each other's outputs.

``reset_x.py`` starts from every flop and SRAM unknown, holds ``core_rst_n`` low for
144 core cycles and ``ring_rst_n`` for 4 ring cycles with the data inputs unknown, and
then watches 399 cycles. Every valid, ``ring_out_valid`` and the status counters must be
known, and a data bus may be unknown only while its valid is low. ``scan_out`` is not
checked here.

Both were seen to fail on netlist copies with one flop's ``SE`` tied low, one ``SI``
cut, two scan outputs swapped, and one reset term removed from a loop register. These
cases are not kept as make targets.

Enables of the B stepping
-------------------------

``enable_slack.tcl`` times the loop's final layout in functional mode at the slow
corner, as the flat timing does, and reports the setup slack at the D pins of the
difference enable (``diff_enable``) and the integrator update enable
(``integ_enable``), the two registers whose inputs the B stepping rewires. Each must
keep at least 300 ps (``make check-b-enables``). With the bar set to 900 ps
(``ENABLE_SLACK_PS=900``) it fails, as it should.

GDS XOR of the B stepping
-------------------------

``gds_xor.py`` compares A's and B's GDS of the loop and of the top (``make gds-xor``).
It first finds the cells whose own shapes or instances differ, then XORs layer by layer
over those areas only, in tiles, and prints the area of difference of each layer. It
fails on any difference in a cell's placement (child cell and transform) and on any
difference on a layer below M1: only M1 to M9 (layers 19, 20, 30 to 90) and V1 to V9
(21, 25, 35 to 95) of the kit's layer map may differ. ``--flat`` XORs the whole die
instead. ``make gds-xor-selftest`` compares each level's A with itself and with copies
that carry one fault each, put inside the loop's cell at the top: a moved flop, an
added inverter and a V0 box must fail, and an M1 box must pass.

Equivalence of B
----------------

``make equiv-b-afc_loop`` proves B's final, scan-stitched loop netlist equal to B's RTL
(A's RTL with the patch of ``eco/``), with ``scan_en`` held low and the scan outputs
left out, through ``tools/``. An undecided point fails like a difference. A's final
loop against B's RTL fails, as it should.

Flat timing of B
----------------

``make flat-timing-b`` runs the flat timing check above on B's layouts: B's loop alone,
and the top flat with A's slices and B's loop under their instances, on the extraction
of the sign-off runs of ``afc_loop_b`` and ``afc_top_b``, in both modes at the three
corners (reports in ``build/checks-b``). It sets ``STEPPING`` to ``b`` as B's sign-off
configuration does, so the top's bound on the squelch wires is left out and the path
from the top's squelch register to the loop's integrator enable is timed whole against
the period. It is the same script as A's, whose failure on the loop's hold (flat-1) is
recorded in run hold-eco-1; no separate bad case was made for B.
