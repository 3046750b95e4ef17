Lishui-AFC specification
========================

Lishui-AFC removes each uplink user's carrier frequency offset from the antenna samples
before the finger bank despreads them, and tracks that offset with one frequency-locked
loop per user on the pilot symbols that the finger bank returns. Our baseband SoC carries
six instances, one per sector-carrier. The block is built in ASAP7 at 1.125 GHz
(888.9 ps) and holds about 118,000 cells and 28 SRAMs as placed. Ports, registers and
the exact arithmetic are specified in Lishui-AFC interface.

Function
--------

On a train at 350 km/h (97.2 m/s) the handset locks its carrier to a downlink that is
already Doppler shifted, and its uplink picks up the shift a second time. At 2 GHz that
is 2 x 97.2 / (3 x 10^8) x 2 x 10^9, about 1.3 kHz. When the train passes a mast the
radial speed changes sign, and within a few seconds the offset swings from +1.3 kHz to
-1.3 kHz.

The finger bank estimates each path's channel from the pilot symbols of a slot
(666.7 us). At 1.3 kHz the phase turns 0.87 of a turn within one slot, and 31 degrees
between two symbols at 15 ksymbol/s, so that estimate falls apart. We therefore rotate
each chip back by the user's phase before despreading, which we call derotation, and
keep the user's frequency estimate up to date from the pilots. The loop measures the
phase step between consecutive pilot symbols of each path and antenna, sums it over the
slot, and updates the user's frequency word once a slot.

The frequency word w is the phase step per chip in units of 2^-28 turn. One LSB is
3.84 MHz / 2^28 = 0.0143 Hz, so 1.3 kHz is w = 90,877 and the 28-bit range is far
larger than the offsets we expect. A user's phase at chip n of its slot is B + n x w,
where the phase base B is the phase at the slot's first chip.

Designs and instances
---------------------

The block is three designs. The slices and the loop are hardened partitions, and the
top joins them.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Design
     - Instances
     - Contents
   * - ``afc_slice``
     - ``u_slice0`` to ``u_slice3``, south to north
     - four lanes of ``USERS``/4 users, four chip buffers, the frequency word and phase
       base SRAMs, the roll unit
   * - ``afc_loop``
     - ``u_loop``
     - pilot FIFO, three symbol SRAMs, the state SRAM, normalization and loop filter
   * - ``afc_top``
     -
     - sample broadcast, chip output registers, frequency update register, ring node,
       configuration block, reset synchronizers

``USERS`` is the number of user contexts per slice. It is 48, the least of the 48 to 64
that the plan accepts (section Sizes and margins). Each slice serves the users whose ids
end in its slice number, so the block serves 4 x ``USERS`` users. ``core_clk`` runs the
datapath and ``ring_clk`` (50 MHz, asynchronous) runs the ring node. The modes are
functional and scan shift.

Units and pipelines
-------------------

Slice
~~~~~

Each sample word (two chips, 585.9 cycles apart at 3.84 Mchip/s) is written to all four
chip buffers of a slice, so each lane has a read port of its own. The word then starts
one pass in each lane. In a pass a lane derotates two chips for each path and antenna of
each of its active users, one derotation a cycle, in the order given in Lishui-AFC
interface, section Lane operation. At 12 users of six paths and two antennas a pass is
288 derotations, 49.2% of the word period (384, or 65.5%, at ``USERS`` = 64).
With work queued the 16 lanes put out 16 chips a cycle. The workload run must measure at
least 15,800 chips per 1,000 cycles under that load.

Before it derotates a user the lane fetches the user's word and base. One phase pipeline
serves the four lanes and the roll unit, since at most one fetch or roll read starts in a
cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Fetch stage
   * - g
     - frequency and base SRAMs read at the local id, request registered beside them
   * - g+1
     - word and base registered
   * - g+2
     - partial products of n x w registered (n split into its low 7 and high 6 bits)
   * - g+3
     - phases of chips n and n+1 registered
   * - g+4
     - sine and cosine of both chips registered in the lane

A six-path user takes 24 cycles, so the lane fetches the next user well before it is
needed, and at full load the four lanes use a sixth of the SRAM cycles. With one path a
user takes only 4 cycles, and four lanes then need a fetch every cycle. Because update
and roll accesses come first at the SRAMs, a lane can be refused, and it then waits for
its fetch rather than start a user with stale data.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Derotation stage
   * - 1
     - pass word, path delay and the chip's sine and cosine registered
   * - 2
     - sample index, with the delay subtracted, registered
   * - 3
     - chip buffer read
   * - 4
     - buffer word registered
   * - 5
     - sample byte selected, recoded and registered
   * - 6
     - four products registered
   * - 7
     - lane output register
   * - 8
     - slice output register
   * - 9
     - top output register at the chip pins

Stages 1 and 2 hold in a buffer-write cycle, so a chip enters the top output register
eight edges after it enters stage 1, one more for each buffer-write cycle while it is in
stage 1 or 2.

The roll unit keeps each user's phase continuous across a slot boundary. A frequency
update makes the owning lane note how many chips it has derotated in the slot (n_end)
and queue a roll, which moves the base forward by n_end chips at the old word. A lane
also rolls a user by itself after 4096 chips, which keeps the 13-bit chip count from
wrapping when a user's updates stop. A roll takes a base read, five pipeline cycles and
a base write, and a roll's read waits until the same user's previous roll has written.
A restart roll writes 0, so it drops the user's rolls that have not written yet.

Updates cannot be refused, so the unit must always have room for them. The loop's write
uses the frequency SRAM alone, and the unit reads and writes the base SRAM in the same
cycle, ahead of the lanes. The loop sends at most one slot-end update in three cycles
and a restart at most once in about 45 (one ring packet), and a roll takes two base
cycles, so the unit serves updates faster than they come. Self rolls are the ones that
can wait: the slice grants a fetch that would queue one only while the roll queue is
empty. A roll of one user behind another still waits up to six cycles at the head, so
the queue has six entries. A self roll costs the lanes a few cycles once every 4096
chips of a user.

``make check-roll-queue`` checks that no roll finds the queue full. It drives the roll
unit alone with any traffic that keeps these rates: slot-end updates at least three
cycles apart, a restart at least 40 cycles after the last, a slot end of a user at least
12 cycles after any update of that user and a restart at least two, and self rolls only
as the slice grants them, for users without a roll pending. It uses 16 user ids, more
than the queue and the pipeline hold at once, and covers the first 40 cycles from reset.
With slot ends allowed in consecutive cycles it must fail (``make
check-roll-queue-selftest``). ``make stress-roll-queue`` runs random traffic at the same
rates for millions of cycles. A proof for every cycle (``make prove-roll-queue``) has not
finished (run roll-1).

Loop partition
~~~~~~~~~~~~~~

The pilot port feeds the loop directly and is registered once, inside it. Pilots arrive
at about one in 30 cycles on average at full load, and the loop issues at most one in
three cycles, so it runs at about a tenth of its capacity. Bursts are taken by a 16-entry
FIFO that is bypassed when empty, so an isolated pilot sees no extra edge. The
three-cycle spacing lets each symbol and state read-modify-write finish before the next
pilot reads, and leaves one free cycle in three on each loop SRAM. The free cycles carry
the integrator write-back (one holding register) and the restart writes.

At the last pilot of a slot the sums are normalized once, with a 128-entry reciprocal
table, and the second-order loop filter forms the new word. The frequency update must
reach the owning slice's SRAM within 17 cycles of the last pilot at ``pilot_data`` when
nothing contends, because the lane starts that user's next slot at that point. We plan
15 edges and keep 2 in reserve.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Edge
     - Where
     - Stage
   * - 1
     - loop
     - pilot input register, range check, FIFO bypass
   * - 2
     - loop
     - symbol SRAM read at the user
   * - 3
     - loop
     - previous symbol registered
   * - 4
     - loop
     - merged symbol word written, state SRAM read, complex multiply starts
   * - 5
     - loop
     - product, power and state word registered
   * - 6
     - loop
     - accumulate, state written, sums registered
   * - 7 to 9
     - loop
     - leading-one detect, mantissa, reciprocal
   * - 10 to 11
     - loop
     - error = S x R, shifted and saturated
   * - 12
     - loop
     - loop filter, update in the loop's output register
   * - 13
     - top
     - update register in the channel beside the loop
   * - 14
     - slice
     - slice input register
   * - 15
     - slice
     - frequency SRAM written, roll queued

A restart, requested by a FREQ register write, is held until the user is idle in the
loop. It then clears the user's symbols and sums, loads the integrator and the current
word from the configured word, and sends the word to the slice as a restart update.
Lishui-AFC interface, section Restart, gives the sequence.

Top
~~~

Samples pass a pin register, two broadcast registers and the slice input register, and
the slice writes its buffers in the next cycle. Chips pass the lane output register, the
slice output register and the top output register at the pins. The frequency update
passes one top register, which sends ``frq_valid`` only to the owning slice. The top also
holds the ring node in the ``ring_clk`` domain, the configuration block that runs ring
requests in the core domain, and one reset synchronizer for each clock.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 17 8 55

   * - Macro
     - Size (um)
     - Count
     - Use
   * - fakeram_256x64
     - 16.72 x 42.0
     - 16
     - chip buffers, one a lane, 512 chips at two samples a chip
   * - fakeram7_64x28
     - 14.63 x 6.0
     - 8
     - frequency word and phase base, one each a slice, shared by its four lanes
   * - fakeram_256x128
     - 16.72 x 84.0
     - 4
     - previous symbols (three) and loop state (one), one word a user

Each macro sits behind a wrapper and allows one access a cycle. Its read data is
registered before any logic, and it is undefined in a cycle after one without a read.
The macros have pins on their west edge, on M4.

Sizes and margins
-----------------

The 118,000 cells are counted as placed, without taps, end caps and fill. Spare cells,
clock trees and hold buffers are added after synthesis, so we take an allowance for them
off each level's placed estimate to get its synthesis target.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 12 14 14

   * - Level
     - Spares
     - Hold buffers
     - Clock tree
     - Allowance
     - Synthesis
     - Placed
   * - ``afc_slice``
     - 730
     - 370
     - 400
     - 1,500
     - 20,500
     - 22,000
   * - ``afc_loop``
     - 490
     - 550
     - 150
     - 1,200
     - 19,800
     - 21,000
   * - ``afc_top``
     - 350
     - 70
     - 80
     - 500
     - 8,500
     - 9,000
   * - block
     - 3,760
     - 2,100
     - 1,830
     - 7,700
     - 110,300
     - 118,000

The spare figures follow from the section Spare cells. Hold buffers were planned at one
per SRAM input (74 on a 256x64, 138 on a 256x128, 36 on a 64x28), about 2,020 in all,
plus about 70 at the top's partition boundaries; the measured counts below replace that
plan. Clock trees are taken at one buffer per 20 flops.
The flop counts come from the area estimate below (about 8,100 a slice, 3,100 in the
loop and 1,150 at the top).

``USERS`` scales the slice through the per-user context registers (81 flops a context)
and their select logic. We synthesize the slice at ``USERS`` = 64 and at 60, take the
cost of one step of 4 from the difference, and choose the multiple of 4 from 48 to 64
whose estimate (synthesis counts plus 7,700) comes nearest 118,000. If 64 comes in below,
``USERS`` stays 64 and we add no logic. The first placement checks the allowance, and
``USERS`` is set again if the placed count is more than one step away from the estimate.

The first synthesis replaced these estimates (records in ``runs/sizing.rst``). A user
context costs about 235 cells, the slice came to 25,297 cells at 64 users and 21,537 at
48, the loop to 12,104 and the top to about 2,800. The top's own count roughly doubles in
placement, because its channel nets are buffered. At 56 users the first placement gave
123,700 logic cells before trees, hold buffers and spares, so ``USERS`` is 48, the nearest
to 118,000 in the accepted range. The planned sizes are corrected to the measured ones:
at 48 users the placed logic (run place-2) is 24,507 a slice, 12,244 for the loop and 6,394
for the top, 116,666 in all, and the routed slice holds 28,952 cells with its tree and
hold buffers (run route-4).

Hold cells, as measured
~~~~~~~~~~~~~~~~~~~~~~~

Hold cells are counted on the final layouts by ``make check-hold-cells``, each by where
its chain ends (section Hold cells of the layout checks). Release 1.0 held 20,677, three
quarters of them at scan inputs: the chains were stitched by location before the clock
tree, so consecutive flops often sat on different leaves, and the derates on the part of
the two clock paths that they did not share fell on a scan input with no logic in front
of it, which the flow padded to 15 ps like any functional path (``runs/hold-cells-1.rst``).
Release 1.1 stitches the chains again once the tree stands, leaf by leaf, repairs the
scan inputs in a shift pass of their own at 5 ps, lets hold repair use the kit's delay
cells and pad only the ends that miss its margin, and ends with a hold ECO at 10 ps on
the routed layout's own extraction, which stops the flow if an end is left under 5 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.0 (run release-1)
     - Release 1.1 (run release-2)
     - Release 1.2 (run release-4)
     - at scan inputs, 1.0 / 1.1 / 1.2
   * - ``afc_slice``, each
     - 4,311
     - 391
     - 348
     - 3,774 / 59 / 94
   * - ``afc_loop``
     - 1,194
     - 220
     - 287
     - 632 / 15 / 18
   * - ``afc_top``
     - 2,239
     - 587
     - 794
     - 335 / 16 / 115
   * - block
     - 20,677
     - 2,371
     - 2,473
     - 16,063 / 267 / 509

The block holds at most 5,000 hold cells, at most 1,000 of them at scan inputs. The
SRAMs did not take a hold cell on nearly every input, as the section SRAM paths
expected: 69 chains of hold cells ended at a slice's 368 SRAM inputs and 175 at the
loop's 552 in release 1.0, and 52 and 97 in release 1.1.

With taps, spares, trees and hold cells the block places 126,541 cells in release 1.2
(4 x 26,181 + 13,087 + 8,730) and 125,540 in release 1.1, against 144,307 in release 1.0
and the plan's 118,000. The remaining 7% comes from ``USERS`` = 48, the least that the plan accepts, and the
top's channel buffers; the planned sizes are the measured ones.

Areas use 0.36 um2 for a scan flop and 0.10 um2 for any other cell until the first
synthesis replaces them. Utilization is standard cells, taps and spares plus macros,
over the core area.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 14 16 24

   * - Level
     - Cell area (um2)
     - Macro area (um2)
     - Utilization
     - Core area (um2)
     - Core (um)
   * - ``afc_slice``
     - 4,300
     - 2,985
     - 52%
     - 14,010
     - 306 x 45.75
   * - ``afc_loop``
     - 2,900
     - 5,618
     - 54%
     - 15,770
     - 81 x 195
   * - ``afc_top``
     - 1,200
     -
     - channels
     -
     -

The heights follow from the outline. Four slices and three 4 um channels stacked on the
10 um south channel fill 205 um, so a slice is (205 - 10 - 3 x 4) / 4 = 45.75 um high
and 14,010 / 45.75 = 306 um wide. The loop stands over the full height above the south
channel, 195 um, and is 15,770 / 195 = 81 um wide. Across the die that gives
10 + 306 + 10 + 81 = 407 um, and we round the outline to 410 x 205 um, which leaves 3 um
at the east edge. Final figures snap to the row (0.27 um) and track grids.

With the synthesized areas at 48 users the layout flow first derived a slice core of
318.87 x 46.17 um (171 rows, set by the 42 um chip buffers and their halos) and a loop
core of 72.04 x 199.80 um (run place-2). The routed layouts then grew more than the 12%
allowed for the tree, hold buffers and repair: 17.4% in the slice and 15.2% in the loop
(run route-4), with the spares still to come. The cores are sized again from those
measured growths and the spares, which gives a slice core of 335.016 x 46.17 um, a loop
core of 74.034 x 199.80 um and a die of 432.216 x 212.22 um (run route-7). That is 5%
wider and 3.5% taller than the plan's outline, still about 2:1. The routed utilization
was 51.7% in the slice and 53.6% in the loop. Release 1.1 kept these outlines, and
without most of the hold cells its slice stood at 49.8% and its loop at 53.0%.

Release 1.2 sizes the cores again from release 1.1's routed areas (run release-2), a
quarter point under each target, since repair and hold cells move the cell area by
about 0.1% between runs. Utilization counts standard cells, spares, taps and SRAMs over
the core, as the layout check does, and the height of each core stays as it is.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (um2)
     - Taps (um2)
     - SRAMs (um2)
     - Core width at the target less 0.25 point
     - Core (um)
     - Die (um)
   * - ``afc_slice``
     - 4,647.2
     - 66.6
     - 2,984.5
     - 7,698.3 / (0.5175 x 46.17) = 322.2 um
     - 322.110 x 46.170 (5,965 sites)
     - 323.190 x 47.250
   * - ``afc_loop``
     - 2,171.2
     - 55.5
     - 5,617.9
     - 7,844.6 / (0.5375 x 199.8) = 73.05 um
     - 73.062 x 199.800 (1,353 sites)
     - 74.142 x 200.880

Each die adds 0.54 um all round, two rows, for the pins. The top then takes
10 + 323.19 + 10 + 74.142 + 1 = 418.33 um, rounded to sites, by 212.22 um, a die of
418.338 x 212.22 um (1.97:1) with channels of 9.978 um at most. The calculation stands
in each level's ``flow/LEVEL/config.mk`` beside the outline that it sets. On release
1.2's routed layouts the slice comes to 51.79% and the loop to 53.76%, inside the band
from half a point under each target up to it that the layout check holds them to.

Floorplan
---------

The slices are full-width horizontal strips stacked from the south, with the loop at
the east end (not to scale)::

    +------+--------------------------------------+------+--------------+
    |      | u_slice3                             |      |              |
    |      +--------------------------------------+      | u_loop       |
    |      | u_slice2                             |      |              |
    | west +--------------------------------------+ east | SRAM    SRAM |
    |      | u_slice1                             |      | SRAM    SRAM |
    |      +--------------------------------------+      |  spine in    |
    |      | u_slice0                             |      |  the middle  |
    |      | lane 0 | lane 1 | lane 2 | lane 3    |      |              |
    +------+--------------------------------------+------+--------------+
    | south channel: chip, pilot and sample registers                   |
    +-------------------------------------------------------------------+
      chip groups 0 to 15 from west to east               pilots  samples

All three streams are on the south edge in the finger bank's order. From west to east
come chip groups k = 0 to 15 (``chip_valid[k]``, then ``chip_data[34k+33:34k]`` from its
highest bit down), then the pilot port and then the sample port, each with its valid
first and its data from the highest bit down, all on M5. South pins keep 72 nm
(M5's spacing to metal wider than 25 nm) clear of each pair of supply straps, whose vias
land on M5 at the first row's rail just above the pins' ends, so they are spread over
the stretches between the straps at an uneven pitch. The ring,
clocks, resets, ``test_mode`` and scan are on the west edge.

Lane l of each slice sits in the l-th quarter of the strip, over chip groups 4l to
4l+3, which carry lane l of slices 0 to 3. A lane's chips run straight south on M7 over
the lower slices to the output registers in the south channel. Since the slices are one
design, lane l leaves at the same x in all four strips, and the south channel reorders
the four groups under it over at most about 60 um. Repeaters for these wires may sit in the
4 um channels.

In a strip each lane's chip buffer stands upright in its lane's column with its pins
facing the lane logic. The 42 um macro leaves about 1.9 um above and below it. The two
64x28 SRAMs sit at the middle of the strip. Samples and frequency updates enter a slice
on its east edge, configuration, status, reset and scan on its west edge, and the clock
at the middle of its south edge, where its chips also leave.

The loop's four SRAMs stand in two columns of two (168 um high) at its west and east
edges, mirrored so that their pins face a central spine of about 40 um that holds the
read-modify-write logic. The pilot pins lie directly under the spine. The update,
configuration and status pins are on the loop's west edge.

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Channel
     - Width
     - Contents
   * - west
     - 10 um
     - ring node, reset synchronizers, clock roots, configuration block
   * - south
     - 10 um
     - port registers, chip reordering, configuration wires to the loop
   * - slices to loop
     - 10 um
     - sample broadcast, frequency update register
   * - between strips
     - 4 um
     - clock branches, pin access, repeaters

Over a partition the top has only M7, which is vertical, so east-west top routes stay in
the channels.

Clocking
--------

``core_clk`` enters on the west edge. The top's tree runs from a root in the west channel
along the channels to each slice's clock pin and to the loop's, and to the top's
registers. Each partition's clock pin is a sink whose insertion delay is that of the
partition's tree, taken from its timing model. The top delays its registers to
match, so that port registers on both sides of a boundary see about the same clock.

From release 1.2 the branch to the partitions' pins is a fixed trunk of six BUFx12f
buffers, placed before the tree is built: one at the port, one in the gap under slice 1,
one each in the gaps under slices 1 and 2 at the x of the slices' clock pins, and two
on the way along the gap and the channel beside the loop to the loop's pin. The tree
builder had hung the pins on leaves of the tree that it built for the top's flops, and
that branch took another shape on near-equal placements, so the top's flops, balanced to
the partitions' registers, moved by about 25 ps from run to run (release 1.1's came out
two levels deeper than 1.0's). With the trunk the insertion at the top's flops is the
partitions' own plus a short, fixed path.

The chip outputs' registers (``chip_out_*``) are clocked later than the top's other
flops: after the tree stands, each of their leaves gets a BUFx2 driving a BUFx6f in
front of them (about 20 ps later than the other flops at the fast corner). The chip outputs' budgets count from the
block's mean clock arrival, which the slices' 27,276 registers set 8 to 19 ps after the
top's flops, and with the outputs launched from the top's own arrival the project's flat
timing missed hold at the chip outputs by 7.2 ps while the top alone met it
(``runs/late-1.rst``). The later branch stays within sign-off's bound on registers of
port paths (5% of the period from the mean) and costs hold cells on the paths from the
slices' output registers into ``chip_out_*``, which now capture after the slices launch.

``ring_clk`` also enters on the west edge and clocks only the ring node and its reset
synchronizer. The two clocks are asynchronous and cross only through two-flop
synchronizers on ``req``, ``ack`` and the core reset. The address and data buses of the
handshake are stable for at least two cycles of the receiving clock before they are
used. They are constrained with a datapath-only maximum delay of one ``core_clk`` period
in place of a false path.

In scan shift both clocks run at 100 MHz.

Timing budgets
--------------

SRAM paths
~~~~~~~~~~

The SRAM views are typical only. The kit's standard cells slow by about 1.40 from the
typical to the slow corner (DFFHQNx1 clock to output goes from 42 to 59 ps), so we
budget and constrain the SRAMs at 1.40 late at the slow corner and 0.75 early at the
fast corner. This is stricter than the 10% derate that sign-off applies. All figures
that rest on these views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - SRAM figure (ps)
     - Typical view
     - Slow, x1.40
     - Fast, x0.75
   * - clock to read data
     - 218
     - 305
     - 164
   * - setup of address, data and enables
     - 50
     - 70
     -
   * - hold of address, data and enables
     - 50
     - 50
     - 50

The constraints round the period down to 888.8 ps, so at the slow corner a cycle leaves
888.8 - 27 = 862 ps after uncertainty. A read path holds no logic before its register,
so after 30 ps of flop setup it has about 862 - 305 - 30 = 527 ps for wire and skew. A
path into an SRAM has 862 - 59 - 70 = 733 ps for the request logic and the wire. The
slice's request choice and the loop's write-data merge are the longest of these. At the
fast corner a flop's clock to output is about 32 ps, short of the 58 ps that hold and
its uncertainty ask for, so we expected nearly every SRAM input to need a hold buffer.
The layouts show otherwise: the wire and the request logic in front of most inputs are
enough, and hold cells stand at 52 of a slice's 368 SRAM inputs and 97 of the loop's 552
(run release-2; section Sizes and margins).

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Port
     - External delay
     - Left inside the block at the slow corner
   * - ``pilot_*`` in
     - 356 ps
     - 506 ps to the loop's input register, of which 64 ps is the south channel
   * - ``smp_*`` in
     - 400 ps
     - 462 ps to the pin register
   * - ``chip_*`` out
     - 311 ps
     - 551 ps from the output register
   * - ``ring_*`` in and out
     - 8 ns
     - 12 ns at 50 MHz

Ports between two levels are registered on both sides. The top's half of a crossing
carries the long channel wire and its repeaters, so it gets 500 ps, and a partition is
constrained with input and output delays of 500 ps. That leaves the partition
888.8 - 500 - 27 = 361.8 ps for its own port path (pin to first register, or last
register to pin). The loop's pilot ports come straight from the top's pins, which lie
under the loop, and get an input delay of 420 ps (356 ps outside the block plus 64 ps
of south channel).

Resets
------

Each reset is synchronized in its own domain by two flops, then registered and sent to
the partitions, which register it once more and use it as a synchronous reset. No flop
has an asynchronous reset, because no ASAP7 scan flop has one. In test ``test_mode``
selects the port reset in place of the synchronizer.

A core reset alone clears all core state. Contexts become inactive, counters go to 0,
CTRL takes its reset values, and pipelines and the pilot FIFO empty. The loop and slice
SRAM contents stay undefined until each user is restarted. Samples and pilots are
ignored. The reset passes the two synchronizer flops and the distribution register
before it reaches the output registers, so ``chip_valid`` is 0 only from the fourth
``core_clk`` edge at which ``core_rst_n`` is sampled low. Until then the outputs carry
what the pipelines hold, and after power-up they are undefined, so a neighbour ignores
them until then. The ring keeps forwarding and refuses requests for this instance.

A ring reset alone clears the ring node and drops a request it holds. In the same way
``ring_out_valid`` is low only from the fourth ``ring_clk`` edge at which ``ring_rst_n``
is sampled low, and the neighbour ignores ``ring_out`` until then. The core keeps its
configuration and traffic goes on. Lishui-AFC interface, section Where requests meet,
gives the outcomes at the ports during and after each reset.

``core_rst_n`` must stay low for at least 144 ``core_clk`` cycles, with both clocks
running. It has to last until the ring node has seen it, withdrawn a held request, and
the core has seen that request fall, or else the core could perform a request that the
ring reported as refused.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Ring cycles
     - Core cycles
   * - reset reaches the partitions (synchronizer, two registers)
     -
     - 4
   * - ring node sees the core reset
     - 3
     - 67.5
   * - ring node lowers ``req``
     - 1
     - 22.5
   * - core sees ``req`` low
     -
     - 3
   * - margin for clock tolerance and synchronizer resolution
     - 2
     - 45
   * - total, rounded up
     -
     - 144

``ring_rst_n`` must stay low for at least 4 ``ring_clk`` cycles, with both clocks
running. The port passes a synchronizer and a register, so a pulse of N ring cycles gives
at least N - 1 cycles of internal reset. One cycle clears the node, and the ``req`` it
drops needs less than one ring cycle to reach the core. The rest is margin. Both resets
together need both lengths.

Scan
----

Every functional flop is replaced by a scan flop. Each partition declares its chains as
ports in its RTL (``scan_in`` and ``scan_out``, two chains each), and they are stitched
in layout by placement. Chains never mix clocks. The synchronizer flops are off the
chains. ``scan_en`` drives a buffer tree at each level, and it is also the test enable
of the clock gates so that all flops shift. Spare flops are off the chains with their
scan inputs tied. Shift runs at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Top chains
     - Source
     - Length (estimate)
   * - 0, 1
     - ``u_slice0``
     - about 4,050 each
   * - 2, 3
     - ``u_slice1``
     - about 4,050 each
   * - 4, 5
     - ``u_slice2``
     - about 4,050 each
   * - 6, 7
     - ``u_slice3``
     - about 4,050 each
   * - 8, 9
     - ``u_loop``
     - about 1,550 each
   * - 10
     - top, ``core_clk``
     - about 1,000
   * - 11
     - top, ``ring_clk``
     - about 150

A shift through the longest chain takes about 4,050 cycles, 40.5 us at 100 MHz.

Power grid
----------

The static IR drop limit is 3% of the supply per rail. The drops of the two levels add,
so a partition takes 1.0% and the top 2.0%. The top's share is larger because its
straps carry the current of all five partitions from the SoC's grid.

Each partition has M1 and M2 rails and straps on M5 and M6 at a 5.4 um pitch. Macro
grids join each SRAM's M4 rails to M5 straps, four times as dense over the SRAMs as
elsewhere. The top straps M7 over the whole die at 10.8 um, with vias down to the
partitions' M6 straps and to the M1 and M2 rails in the channels. These M7 straps are
the block's supply pins. The SoC's grid must land on each M7 strap at intervals of 20 um
or less.

The drop of each level is computed with sources where the grid above lands on it. The
top is fed where east-west M8 straps of the SoC, one of each rail every 20 um, cross its
M7 straps of that rail. A partition is fed where the top's M7 straps of a rail cross its
own M6 straps of that rail, which is where the top's grid puts its vias.
``scripts/power_sources.py`` writes these points from the routed layouts into
``signoff/LEVEL.sources.toml``.

The SRAM power estimates are 1.6 mW per 256x64, 2.4 mW per 256x128 and 0.3 mW per 64x28,
7.0 mW a slice and 9.6 mW in the loop. The kit's SRAM views carry the same placeholder
power for every size (1.345 pJ a clock edge, about 3 mW at 1.125 GHz, and 129 uW of
leakage), so sign-off reads copies of those views without it, and each SRAM counts at
its estimate alone. Cell power comes from the workload run's activity.

Vt and routing layers
---------------------

Cells are LVT, with SLVT only on critical paths and at most 28% of cells. Partitions
route on M2 to M6 and the top on M2 to M7, supply included.

Spare cells
-----------

Each level carries spare clusters of NAND2, NOR2, XOR2, an inverter, a MUX2 and a scan
flop. The kit has no MUX2, so the spare MUX2 is an AO22x1 with its own INVx1 for the
select, placed together and counted as one MUX2. The select inverter already drives the
AO22's B1 input. A TIELOx1 in each cluster holds every other input low. A cluster is
eight cells in one row, 3.6 um long, and 0.93 um2 without its tie cell. The flops are on
the clock tree so that an ECO leaves the tree alone, and off the scan chains.

Each cell must be within 20 um of a spare of each kind, and the spares must be at least
2% of each level's cell area. The clusters are fixed before placement on a grid of
points (``SPARE_GRID`` in each level's configuration), each at the free row space
nearest its point.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 18 18

   * - Level
     - Grid
     - Clusters
     - Share of cell area
     - Farthest spare
   * - ``afc_slice``
     - 28 x 4 over the core, 12 um apart
     - 112
     - 2.12%
     - 8.9 um
   * - ``afc_loop``
     - 3 x 19 over the core, moved off the SRAMs into the spine
     - 57
     - 2.35%
     - 14.0 um
   * - ``afc_top``
     - along the south, west and east channels and the three gaps, 30 um apart
     - 65
     - 4.45%
     - 16.0 um

The shares and distances are those of the project's spare check on run route-7. The top
needs more than 2% because its cells lie along 1.5 mm of channels.

B stepping
----------

The B stepping adds two changes with spare cells and metal only. The integrator updates
only in slots whose pilot power exponent e reaches the CTRL squelch field (about 18
gates). A pilot symbol with the new-path flag is stored but not differenced (about 5
gates). No instance is added, moved or resized, and the clock tree stays as it is.

The A stepping builds the hooks and leaves them inactive:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Hook in A
     - Use in B
   * - CTRL squelch field, wired to ``cfg_squelch`` and unread
     - threshold of the squelch
   * - difference enable register at the accumulate stage, 1 for each issued pilot,
       gating product and power into the sums
     - input becomes valid AND NOT new_path
   * - new-path input register kept beside the difference enable
     - source of new_path
   * - power exponent e carried to the loop filter stage
     - compared with the squelch
   * - integrator update enable register, 1 at each slot end
     - input becomes slot end AND (e >= squelch)

Both enables keep at least 300 ps of setup slack in A. In B they take these inputs, and
the core reset still clears both:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Register
     - D in A
     - D in B
   * - ``diff_enable``
     - ``stage4_valid``
     - ``stage4_valid`` AND NOT ``stage4_new_path``
   * - ``integ_enable``
     - ``stage10_valid``
     - ``stage10_valid`` AND (``stage10_exponent`` >= ``cfg_squelch``)

The compare is 5-bit unsigned and true at equality. We read ``stage4_new_path`` and
``stage10_exponent`` rather than the kept registers, because those registers hold the
values one cycle later than the enables need. Their D pins sit beside the enables, so
they are where the ECO taps the two nets. In spare cells the compare is a ripple from
bit 0, with e the exponent and s the squelch:

.. code-block:: text

   g0 = e[0] OR NOT s[0]
   gi = (e[i] XOR s[i]) ? e[i] : g(i-1)     for i = 1 to 4
   integ_enable.D = (A's D) AND g4

Bit 0 takes an inverter and a NAND2, each higher bit an XOR2 and a MUX2, and the final
AND a NAND2 and an inverter, 16 cells in all. The new-path change is an inverter and a
NOR2. The squelch comes straight from the loop's port, so its path has only the loop's
share of the cycle, and the ECO must place the compare near ``integ_enable``.

The sums still clear at the last pilot of a slot in B. What B does at the ports and
registers is given in the Lishui-AFC interface, section B stepping. B's RTL is the patch
``eco/b_rtl.patch``, which ``make b-sources`` applies to a copy of ``rtl/`` in
``build/b``. The testbench's copy there gains the B behaviour in its loop model and
three B tests (squelch, squelch_write and new_path). The bench allows twelve runs and A
fills them, so in B's design descriptions each B test follows a short A run after a
core reset.

B is an ECO script on A's routed databases, signed off with the same limits and a frozen
start. It is proved equivalent to A's RTL with the two changes, and an XOR of the two
GDS files must differ only on M1 and above.

Reference model
---------------

``model/`` holds the bit-exact model of the lanes, the base roll and the loop. It follows
the arithmetic of the Lishui-AFC interface, section Arithmetic, step by step on Python
integers, so that the testbench can check chips, updates and intermediate loop values
against it. ``model/mast_pass.py`` closes the loop on a 350 km/h pass of a mast 50 m from
the track (Doppler +1274.7 Hz to -1274.7 Hz). It uses three paths on two antennas, eight
pilot symbols a slot at 6 dB SNR on the strongest path, a start at 0 Hz and the reset gains
(kp 0, ki 3). The command ``python3 model/mast_pass.py`` printed:

.. code-block:: text

   acquisition 30.7 ms (first slot within 20 Hz, from 0 Hz)
   residual over 7668 slots: mean -4.32 Hz, rms 20.88 Hz, worst 92.78 Hz

The same run with kp 5 gave 49.2 Hz rms, and kp 7 is unstable, because the proportional
path adds each slot's noisy estimate straight into the word. The tracking run is a
symbol-level simplification: no spreading codes, no 4-bit sample quantization, a static
channel and a fixed update delay of 256 chips.

Status
------

The RTL was frozen at commit 07b112f, after the latency assertions of the design
review's R10. Its one change since is the slice's roll unit, for two
failing cases at the ports (run roll-1 in the runs table). A later RTL change needs a
reason from a report, a review or a failing test, and is recorded in the runs table.

The frozen netlists and the utilization targets give these outlines, which the
specification's limits hold as a goal on ``die_area_um2`` at each level (at most
15,350, 14,960 and 89,250 um2 from release 1.2 on):

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um), release 1.2 and main
     - Die (um), release 1.2 and main
     - Utilization, routed (runs release-1, release-2, release-4, signoff-3)
   * - ``afc_slice``
     - 322.110 x 46.170
     - 323.190 x 47.250 (1.0 and 1.1: 336.096 x 47.250)
     - 51.8% in 1.0, 49.8% in 1.1, 51.79% in 1.2, 51.82% on main (target 52%, held to 51.5% to 52%)
   * - ``afc_loop``
     - 73.062 x 199.800
     - 74.142 x 200.880 (1.0 and 1.1: 75.114 x 200.880)
     - 53.6% in 1.0, 53.0% in 1.1, 53.76% in 1.2 and on main (target 54%, held to 53.5% to 54%)
   * - ``afc_top``
     - 417.258 x 211.140
     - 418.338 x 212.220 (1.0 and 1.1: 432.216 x 212.220)
     - channels of 9.978 um at most (target 10 um)
