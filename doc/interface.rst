Lishui-AFC interface
====================

Lishui-AFC takes antenna samples and pilot symbols on valid-only streams, puts out
sixteen derotated chips per cycle, and is configured over the SoC's register ring.
None of its streams has back-pressure, so each port's accepted rate and what happens
beyond it are given below. The structure, budgets and resets are described in the
Lishui-AFC specification.

User numbering
--------------

A user has an 8-bit global id ``u``. Its low bits select the slice and the lane, and
the high bits select the context inside the lane.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits of u
     - Name
     - Meaning
   * - [1:0]
     - slice
     - instance ``u_slice0`` to ``u_slice3``
   * - [3:2]
     - lane
     - lane 0 to 3 of that slice
   * - [7:4]
     - ctx
     - context inside the lane, 0 to ``USERS``/4 - 1

``USERS`` is 48, so the valid ids are users 0 to 191, with ctx 0 to 11. A user whose ctx
is 12 or more (ids 192 to 255) is said to be beyond ``USERS``. Inside a slice the local
id is ``u[7:2]`` = {ctx, lane}, which is also the address of the slice's frequency and
base SRAMs. For example user 37 (8'h25) is context 2 of lane 1 in ``u_slice1``, and its
local id is 9.

Top-level ports
---------------

All streams are sampled or driven at the rising edge of their clock. The edge column
gives the side of the die.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 8 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 1.125 GHz
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock, 50 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core domain reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring domain reset, active low
   * - ``smp_valid``
     - in
     - 1
     - core_clk
     - south
     - a sample word is present
   * - ``smp_data``
     - in
     - 64
     - core_clk
     - south
     - sample word
   * - ``pilot_valid``
     - in
     - 1
     - core_clk
     - south
     - a pilot symbol is present
   * - ``pilot_data``
     - in
     - 46
     - core_clk
     - south
     - pilot word from the finger bank
   * - ``chip_valid``
     - out
     - 16
     - core_clk
     - south
     - bit k: chip output k carries a chip
   * - ``chip_data``
     - out
     - 544
     - core_clk
     - south
     - chip word k at [34k+33:34k], don't-care when ``chip_valid[k]`` is 0
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - west
     - upstream ring beat present
   * - ``ring_in_data``
     - in
     - 32
     - ring_clk
     - west
     - upstream ring beat
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - west
     - downstream ring beat present
   * - ``ring_out_data``
     - out
     - 32
     - ring_clk
     - west
     - downstream ring beat
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable, also the test enable of the clock gates
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - static, 1 in test: the reset ports bypass their synchronizers
   * - ``scan_in``
     - in
     - 12
     -
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     -
     - west
     - scan chain outputs

Chip output k carries lane ``k[3:2]`` of slice ``k[1:0]`` (k = 4 x lane + slice).
The scan chains are listed in the specification, section Scan.

Stream formats
--------------

Sample word
~~~~~~~~~~~

One sample word holds two consecutive chips at two samples per chip, for two antennas.
Byte b is ``smp_data[8b+7:8b]`` with b = 4 x cw + 2 x sp + a.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning
   * - cw = b[2]
     - chip within the word, 0 is the earlier chip
   * - sp = b[1]
     - sample within the chip, 0 on time, 1 half a chip later
   * - a = b[0]
     - antenna
   * - byte bits [3:0]
     - I, 4-bit two's complement
   * - byte bits [7:4]
     - Q, 4-bit two's complement

The slice counts words with an 8-bit counter W (0 after reset, incremented after each
word is written). Word W carries chips 2W and 2W+1, and byte b of word W is half-chip
sample s = 4W + 2 x cw + sp.

Pilot word
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Field
     - Meaning
   * - [45:38]
     - user
     - global user id
   * - [37:35]
     - path
     - 0 to 5, other values are out of range
   * - [34]
     - antenna
     - antenna of the symbol
   * - [33]
     - last
     - last pilot symbol of the user's slot
   * - [32]
     - new_path
     - first symbol of a new finger (used by the B stepping only)
   * - [31:16]
     - I
     - symbol I, signed 16
   * - [15:0]
     - Q
     - symbol Q, signed 16

Chip word
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Field
     - Meaning
   * - [33:26]
     - user
     - global user id, {ctx, lane, slice}
   * - [25:23]
     - path
     - path of the chip
   * - [22]
     - antenna
     - antenna of the chip
   * - [21:11]
     - I
     - derotated I, signed 11
   * - [10:0]
     - Q
     - derotated Q, signed 11

Inside a slice a lane's chip is 30 bits, {ctx[3:0], path, antenna, I, Q}. The top
inserts the lane and slice bits to form the user field.

Lane operation
--------------

A lane serves contexts 0 to ``USERS``/4 - 1 of its lane number. Each context has these
registers beside the lane:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Register
     - Bits
     - Written by
   * - active
     - 1
     - configuration (CTX)
   * - path mask
     - 6
     - configuration (CTX), bit p enables path p
   * - path delay D[p]
     - 10 each
     - configuration (DELAY), in half-chips
   * - chip count n_u
     - 13
     - the lane, 0 after reset
   * - roll pending
     - 1
     - the lane and the slice's roll unit

Pass
~~~~

Each sample word W starts one pass in each lane once W is in the chip buffers. A pass
visits ctx 0, 1, 2 and so on in order and skips contexts that are not active or have a
mask of 0. For a visited user the lane derotates, one per cycle, in this order::

    for p in 0..5 with mask bit p set
        for a in 0, 1
            for j in 0, 1
                derotate chip j of path p, antenna a

A six-path user takes 24 cycles. The next user, and the next pass, follow without an
idle cycle when their fetch is ready. The buffer write of a new word takes one cycle,
in which the lanes do not read. The next pass takes the newest word written to the chip
buffers by the edge at which the last chip of the current pass enters derotation stage 1
(Lishui-AFC specification, section Slice): eight edges before that chip enters the top
output register, one more for each buffer-write cycle that holds it. If the user that
would open the next pass is made inactive in the last cycles of the pass, the pass ends
only after the lane has chosen its next user again, in the first cycle without a buffer
write, and takes the newest word written by then.

Before it derotates a user the lane fetches the user's frequency word w and phase base
B from the slice SRAMs (both at the local id, in one cycle). At the grant the lane
takes n = n_u and sets n_u to n_u + 2. If n_u + 2 reaches 4096, the lane instead sets
n_u to 0 and queues a self roll of the user with n_end = 4096 and the old word w. Such a
fetch is granted only while the slice's roll queue is empty, and the lane waits for it
meanwhile. The lane does not start a user before its w and B are fetched and its phases
are ready, and it does not request a fetch for a user whose roll is pending. It fetches the next user
while it derotates the current one.

Arithmetic
~~~~~~~~~~

All phases are 28-bit, in units of 2^-28 turn, taken mod 2^28. w is a two's
complement value.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Quantity
     - Definition
   * - phase of chip j
     - ph_j = (B + (n + j) x w) mod 2^28, j = 0, 1
   * - table index
     - k = ph_j[27:18]
   * - cosine
     - cos_t[k] = floor(89 x cos(2 pi k / 1024) + 0.5), signed 8
   * - sine
     - sin_t[k] = floor(89 x sin(2 pi k / 1024) + 0.5), signed 8
   * - sample index
     - s = (4W + 2j - D[p]) mod 1024
   * - buffer address
     - s[9:2] of the lane's chip buffer
   * - byte of the word
     - b = {s[1], s[0], a}
   * - derotated I
     - yI = xI x c + xQ x s_k
   * - derotated Q
     - yQ = xQ x c - xI x s_k

Here W is the number of the word that started the pass, (xI, xQ) is the selected sample,
and c = cos_t[k], s_k = sin_t[k] with k taken from chip j's phase. A table
built with quarter-wave symmetry is fine as long as all entries equal the definition.
Because abs(c) + abs(s_k) is at most 126 and a sample is at least -8, yI and yQ fit 11
bits and do not saturate. For example D[p] = 5 in pass W = 10 selects s = 35 for
chip 0 (word 8, byte {1, 1, a}) and s = 37 for chip 1 (word 9, byte {0, 1, a}).

The buffer holds 256 words. Delays up to 1016 read the intended samples while at most
one later word has been written during the pass. Each further word written during the
pass lowers that limit by 4. A larger delay reads whatever the buffer holds at the
address.

Loop operation
--------------

Each loop SRAM holds one word per user, addressed by the global id. SYM b
(b = 0, 1, 2) holds the previous symbols of paths 2b and 2b+1, in slot
k = {path[0], antenna} at bits [32k+31:32k] = {I, Q}. The STATE word is:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [127:96]
     - S
     - sum of the imaginary parts of the differences, signed 32
   * - [95:64]
     - P
     - sum of the symbol power, unsigned 32
   * - [63:32]
     - integ
     - loop integrator, signed 32, in 1/16 of a word LSB
   * - [31:28]
     - zero
     -
   * - [27:0]
     - word
     - current frequency word, signed 28

A pilot whose path is 6 or more, or whose user is beyond ``USERS``, is dropped at the
input register and counted in STS_RANGE.

Issue
~~~~~

At most one pilot issues in any three cycles. The head (the FIFO head, or the input
register when the FIFO is empty) issues once three cycles have passed since the last
issue and its user is not busy with a slot end. A user is busy from the issue of its
last-of-slot pilot until that slot end's integrator is written back to STATE. The
write-back takes the first cycle from issue + 11 in which no pilot reads or writes
STATE, and the user's next pilot can issue from the cycle after it. A busy head waits,
and pilots behind it wait too. A pilot that cannot issue enters the 16-entry FIFO. If
the FIFO is full and its head neither issues nor is discarded in that cycle, the pilot
is dropped and STS_OVERFLOW counts it. A head whose user has a restart pending is
discarded and STS_DISCARD counts it. Such a head is discarded in that cycle, without
waiting for an issue slot.

Pilot arithmetic
~~~~~~~~~~~~~~~~

For an issued pilot with current symbol (Ic, Qc) and the stored previous symbol
(Ip, Qp) of the same path and antenna (zero after a restart):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Quantity
     - Definition
   * - product
     - prod = Qc x Ip - Ic x Qp, signed 33
   * - power
     - pwr = Ic^2 + Qc^2, unsigned 32
   * - sums
     - S' = S + (prod >>> 8), P' = P + (pwr >> 8), both mod 2^32
   * - symbol write
     - the current symbol replaces the previous one in its SYM slot
   * - STATE write
     - {S', P', integ, word}, or {0, 0, integ, word} for a last-of-slot pilot

In the B stepping a pilot with new_path set is stored but not differenced (section B
stepping below).

Slot end
~~~~~~~~

A last-of-slot pilot then forms the new word from S' and P':

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Quantity
     - Definition
   * - exponent
     - e = floor(log2 P'), 0 to 31, and 0 when P' = 0
   * - mantissa
     - m = (P' << (31 - e))[30:24], the 7 bits below the leading one
   * - reciprocal
     - R = RECIP[m] = floor(2^22 / (128 + m) + 0.5), unsigned 16
   * - error
     - err = sat18((S' x R) >>> e), 48-bit product, range -131072 to 131071, and 0 when
       P' = 0
   * - integrator
     - integ' = sat32(integ + (err <<< ki))
   * - new word
     - word' = sat28((integ' >>> 4) + ((err <<< kp) >>> 4))
   * - update
     - frq_word = word', frq_old = word (the current word before this slot end)
   * - write-back
     - STATE[u] <= {0, 0, integ', word'}

kp and ki are the CTRL fields. ``>>>`` is an arithmetic shift, which rounds toward
minus infinity. Since R is close to 2^(e+15) / P', err is about 2^15 x S'/P', the sine
of the mean phase step between consecutive pilots of a path scaled to Q15. A step of
0.1 rad gives err of about 3,270. In the B stepping the integrator can hold through a
weak slot (section B stepping below).

Restart
~~~~~~~

A FREQ register write for user u restarts u with the written word. The loop holds the
restart until u has no pilot in the pipeline, no slot end in progress and no write-back
pending, and discards pilots of u that reach the FIFO head meanwhile. It then writes,
in one cycle, all three SYM[u] <= 0 and STATE[u] <= {0, 0, word <<< 4, word}. In a
later cycle it sends a restart update (frq_restart = 1, frq_word = frq_old = word) to
the owning slice, which writes the word to FREQ, sets BASE to 0 and sets the user's
chip count to 0. The ring write is acknowledged after that.

B stepping
~~~~~~~~~~

The B stepping changes two things in the loop. It obeys the pilot's new_path flag,
which A ignores, and it squelches the integrator by the CTRL squelch field, which A
holds but does not use. Ports, issue, the SRAM schedule, the restart and the update
latency are as in A.

A pilot with new_path set is the first symbol of a new finger, so the symbol held in
its SYM slot belongs to another finger and the difference would be noise. The pilot is
stored as the previous symbol, as any pilot is, and adds nothing to S and P. Its own
power is left out too. The next pilot of the same path and antenna is differenced
against it as usual.

.. list-table::
   :header-rows: 1
   :widths: 28 18 30 24

   * - Pilot
     - SYM slot
     - STATE write
     - Slot end uses
   * - new_path = 0, not last
     - current symbol
     - {S', P', integ, word}
     -
   * - new_path = 1, not last
     - current symbol
     - {S, P, integ, word}
     -
   * - new_path = 0, last of slot
     - current symbol
     - {0, 0, integ, word}
     - S', P'
   * - new_path = 1, last of slot
     - current symbol
     - {0, 0, integ, word}
     - S, P

A new-path pilot that ends its slot still ends it. The sums still clear, and the slot
end is formed from the sums of the slot's earlier pilots alone. When the slot has no
other differenced pilot, S = P = 0, so err = 0. For example, if user 9 sends path 0 on
both antennas and then a last-of-slot pilot on path 1 with new_path set, the slot end
sees the sums of the two path 0 pilots only.

The squelch field is CTRL[10:6], a 5-bit unsigned threshold with reset value 0. At
each slot end the loop compares the exponent e of the slot's combined power P' (section
Slot end, summed over every differenced pilot of all paths and antennas of the slot)
with it. The integrator updates when e >= squelch and holds otherwise. For squelch 1 to
31 this means the integrator updates exactly when P' >= 2^squelch. Squelch 0 lets every
slot end update, as in A. At squelch 31 only a slot with P'[31] set updates.

A slot whose integrator holds still ends normally:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Quantity
     - Held slot (e < squelch)
   * - integrator
     - integ' = integ, unchanged
   * - new word
     - word' = sat28((integ >>> 4) + ((err <<< kp) >>> 4)), so the proportional term
       still moves the word
   * - update
     - sent as in every slot end, frq_word = word', frq_old = word, at the same latency
   * - write-back
     - STATE[u] <= {0, 0, integ, word'}

A slot with P' = 0 has err = 0, so holding or updating its integrator gives the same
result.

The squelch can be written at any time. The loop compares with ``cfg_squelch`` as it is
two cycles before the cycle in which the slot end's update leaves the loop
(``frq_valid`` of ``afc_loop`` high), and three before the slice's ``frq_valid``. kp and
ki are taken in the same cycle, so a CTRL write never splits a slot end between old and
new fields. Pilots before and after the write add to P' alike, and only the cycle of
the compare matters. The core writes CTRL in the cycle before it
raises ``ack`` to the ring node, which gives the rule exactly:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Update at the loop output (``frq_valid``)
     - Squelch, kp and ki used
   * - in the first cycle of ``ack`` high, or earlier
     - old values
   * - in any later cycle
     - new values

From the ring side this means that every slot end whose last pilot reaches
``pilot_data`` after the done packet of the write has left the node uses the new
values. A slot end that issues straight from the input register is compared 10 cycles
after its last pilot was on ``pilot_data``, and one that waits in the FIFO or at its
head is compared correspondingly later.

Rates
-----

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Port
     - Accepted
     - Beyond it
   * - ``smp_``
     - One word a cycle is taken and written to the chip buffers. The nominal rate is one
       word per 585.9 cycles (3.84 Mchip/s). At full load (every user of a slice with six
       paths and two antennas) a pass takes 24 x LANE_USERS + 1 cycles, so words
       24 x LANE_USERS + 2 cycles or more apart are all served (290 cycles at 48 users).
       A lane with no active user ends its pass in the first cycle without a buffer
       write.
     - A lane holds the pass in progress and one waiting word. A newer word replaces the
       waiting one, the replaced pass is skipped, and the slice's STS_OVERRUN counts one
       for each lane that skips it.
   * - ``pilot_``
     - One pilot a cycle is taken into the input register. At most one issues in any
       three cycles. With the loop idle, 24 pilots on consecutive cycles are taken
       without loss. The average at full load is about one in 30 cycles. Note that one
       user's pilots sustained every three cycles with slot ends overflow the FIFO,
       because each pilot after a slot end waits at the head until that user's
       write-back lands.
     - A pilot is dropped only when it cannot issue and the FIFO holds 16 with its head
       neither issuing nor discarded in that cycle. It is counted in STS_OVERFLOW.
   * - ``chip_``
     - Each output puts out at most one chip a cycle.
     - There is no back-pressure. The receiver must take all chips.
   * - ``ring_in``
     - One beat a ring cycle, packets back to back.
     - All packets are forwarded, except that after a ring reset the node takes nothing
       until it has seen one idle cycle. A request for this node while another is held
       is refused with status 3.

Register ring
-------------

A packet is two beats on consecutive ring cycles with ``ring_in_valid`` high for both,
a header and then a data beat.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Header bits
     - Field
     - Meaning
   * - [31:29]
     - hop
     - decremented mod 8 by each node
   * - [28]
     - read
     - 1 read, 0 write
   * - [27:26]
     - status
     - 0 request, 1 done, 2 refused as the core is in reset, 3 refused as busy
   * - [25:14]
     -
     - passed on unchanged
   * - [13:0]
     - address
     - register address

The data beat holds the write data, or the read data in a done read.

Node behaviour
~~~~~~~~~~~~~~

Each packet passes through an input and an output register (two ring cycles) and
leaves with its hop decremented. The node executes only a request (status 0) that
arrives with hop 0. Such a request is handled as follows:

#. If the node sees the core in reset, it forwards the request at once with status 2.
#. If the node holds another request, or has not yet seen ``ack`` low after the last
   one, it forwards the request at once with status 3.
#. Otherwise the node keeps the packet off the ring and runs a four-phase handshake
   with the core. It raises ``req`` with the address, read flag and write data held
   stable. The core performs the access, loads any read data and raises ``ack``, and
   holds the read data while ``ack`` is high. The node then lowers ``req``, and the core
   lowers ``ack``.
#. The request counts as accepted only when the node sees ``ack``. The held packet then
   gets status 1, with the read data in its data beat for a read. If the node sees core
   reset before ``ack``, it lowers ``req`` and gives the packet status 2.
#. The held packet leaves with its hop decremented to 7. Its header goes out after the
   first cycle in which ``ring_in`` and the input register are both empty, and its data
   beat follows. Passing traffic has priority.

Both handshake signals cross through two-flop synchronizers. A refused or done packet
keeps its address and read flag, and a refused one keeps its data beat.

Register map
------------

The address is 14 bits. Registers are up to 32 bits wide, and unused read bits are 0.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Address
     - Space
   * - addr[13:12] = 00
     - user registers, addr[11:4] = user u, addr[3:0] = register
   * - addr[13:12] = 01
     - reserved, reads 0, writes ignored
   * - addr[13] = 1
     - global registers, addr[3:0] = register, addr[12:4] ignored

User registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 16 50

   * - Reg
     - Name
     - Access
     - Bits
     - Meaning
   * - 0
     - CTX
     - rw
     - [6:1] mask, [0] active
     - path mask and active flag, 0 after reset
   * - 1 to 6
     - DELAY0 to 5
     - rw
     - [9:0]
     - delay of path 0 to 5 in half-chips, 0 after reset
   * - 7
     - FREQ
     - w
     - [27:0]
     - restart of user u with this word, reads 0
   * - 8 to 15
     -
     -
     -
     - reserved, reads 0, writes ignored

For example the CTX register of user 37 is at 14'h0250. Writes to users beyond
``USERS`` are acknowledged and ignored, and reads return 0. A FREQ write is
acknowledged only after the restart update has been sent to the slice.

Software must restart a user with a FREQ write before it makes the user active, and
must not change a user's mask or delays while the user is active. Chips of the pass in
progress may use either the old or the new value.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - Reg
     - Name
     - Access
     - Bits and reset value
   * - 0
     - CTRL
     - rw
     - [10:6] squelch (0), [5:3] ki (3), [2:0] kp (0)
   * - 1
     - STS_OVERFLOW
     - r
     - [15:0] pilots dropped on a full FIFO
   * - 2
     - STS_RANGE
     - r
     - [15:0] pilots dropped for path or user out of range
   * - 3
     - STS_DISCARD
     - r
     - [15:0] pilots discarded for a pending restart
   * - 4 to 7
     - STS_OVERRUN0 to 3
     - r
     - [15:0] lane passes skipped in slice 0 to 3
   * - 8
     - ID
     - r
     - [31:0] 32'h4146_4301
   * - 9 to 15
     -
     -
     - read 0

The status counters saturate at 16'hFFFF, and only core reset clears them. Writes to read-only registers are acknowledged and ignored. In the A
stepping the squelch field is held and read back but has no effect. Its use in B is
given in the section B stepping above.

Partition ports
---------------

Each partition port is registered inside the partition, and the top registers its
side. All ports are on ``core_clk``, and ``core_rst_n`` is a synchronous active-low
reset, registered once at the partition input.

afc_slice
~~~~~~~~~

The parameter ``USERS`` defaults to the package value.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``smp_valid``, ``smp_data``
     - in
     - 1, 64
     - sample word from the broadcast
   * - ``frq_valid``
     - in
     - 1
     - frequency update for this slice
   * - ``frq_user``
     - in
     - 6
     - local id
   * - ``frq_word``
     - in
     - 28
     - new word
   * - ``frq_old``
     - in
     - 28
     - word of the slot just ended
   * - ``frq_restart``
     - in
     - 1
     - restart update, the base is set to 0
   * - ``cfg_valid``
     - in
     - 1
     - register access, one cycle
   * - ``cfg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 9
     - {local id[5:0], reg[2:0]}
   * - ``cfg_wdata``
     - in
     - 16
     - write data
   * - ``sts_rvalid``
     - out
     - 1
     - read data valid, a fixed number of cycles after ``cfg_valid`` of a read
   * - ``sts_rdata``
     - out
     - 16
     - read data
   * - ``sts_overrun``
     - out
     - 16
     - lane passes skipped, saturating
   * - ``chip_valid``
     - out
     - 4
     - bit l: lane l carries a chip
   * - ``chip_data``
     - out
     - 120
     - lane l chip at [30l+29:30l]
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains, stitched in layout (``scan_out`` is 0 in RTL)

Slice registers are reg 0 CTX, reg 1 to 6 DELAY0 to 5 and reg 7, which reads 0. Writes
to a local id beyond ``USERS`` are ignored and reads return 0.

afc_loop
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - clock and synchronous reset
   * - ``pilot_valid``, ``pilot_data``
     - in
     - 1, 46
     - straight from the top-level ports, first register inside the loop
   * - ``frq_valid``
     - out
     - 1
     - frequency update
   * - ``frq_user``
     - out
     - 8
     - global id
   * - ``frq_word``, ``frq_old``
     - out
     - 28, 28
     - new word and word of the slot just ended
   * - ``frq_restart``
     - out
     - 1
     - restart update
   * - ``cfg_restart_valid``
     - in
     - 1
     - restart request, one cycle, sent only when no restart is pending
   * - ``cfg_restart_user``
     - in
     - 8
     - user to restart
   * - ``cfg_restart_word``
     - in
     - 28
     - configured word
   * - ``cfg_kp``, ``cfg_ki``
     - in
     - 3, 3
     - loop gains, static
   * - ``cfg_squelch``
     - in
     - 5
     - squelch threshold, unused in A, compared at every slot end in B
   * - ``sts_restart_done``
     - out
     - 1
     - one-cycle pulse after the restart update has been sent
   * - ``sts_overflow``, ``sts_range``, ``sts_discard``
     - out
     - 16 each
     - pilot counters, saturating
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan, stitched in layout

At the top ``frq_valid`` goes only to the slice selected by ``frq_user[1:0]``, which
gets ``frq_user[7:2]`` as its local id.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource.
Where the order is left to the implementation the entry says so, and a testbench must
accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Chip buffer, sample write and lane reads
     - The write takes the cycle after the slice input register, and lane reads wait
       for that cycle.
   * - Slice FREQ and BASE pair, several requests in one cycle
     - One operation a cycle on each SRAM. FREQ takes the loop's update write, which is
       never refused, and BASE takes a roll write, or else a roll read, in the same
       cycle. A lane fetch reads both SRAMs, so it takes a cycle with no update write, no
       roll write and no roll read waiting, round robin among the four lanes. A refused
       request retries the next cycle.
   * - Frequency update for user u
     - FREQ[u] takes the new word. In the same cycle the owning lane takes n_end = n_u,
       counting any fetch granted up to that cycle, sets n_u to 0, sets the roll pending
       flag and queues a roll (u, n_end, frq_old, frq_restart).
   * - Roll of user u
     - A normal roll reads BASE[u] and writes (B + n_end x old) mod 2^28. A restart roll
       writes 0, and the rolls of u queued before it that have not written are dropped,
       since their result would be overwritten. The roll pending flag of u clears with
       the write. Rolls of one user are done in the order queued, and a roll's read waits
       for the previous roll of that user to write. Without contention the roll writes
       BASE 7 cycles after its update writes FREQ.
   * - Fetch made before an update
     - The fetch keeps the old word and base, and its two chips are counted in n_end, so
       the phase is continuous across the slot boundary. Whether the last fetch before
       the update falls in one pass or the next depends on where the lane is, and either
       is correct.
   * - Fetch of a user with a roll pending
     - Not requested. The lane waits until the roll has written BASE.
   * - User with few paths
     - The lane waits for the fetch of the next user and puts out no chip in the
       meantime. With one-path users all four lanes need the pair every cycle, so lanes
       stall and passes take longer.
   * - Sample words faster than the lanes serve them
     - One waiting word per lane. A newer word replaces it, the replaced pass is
       skipped and STS_OVERRUN counts it. Samples of a skipped word are still in the
       buffer for later passes.
   * - Configuration write to an active user's context
     - Not allowed for mask and delays. If it happens, chips of the pass in progress use
       either value.
   * - Loop SRAMs, pilot accesses and free cycles
     - A pilot issued at cycle t reads SYM at t, writes it at t+2, reads STATE at t+2
       and writes it at t+4. With issue three cycles apart this leaves one free cycle in
       three on each loop SRAM. A free STATE cycle goes first to a pending integrator
       write-back and then to a restart write. No pilot issues in the cycle of a restart
       write.
   * - Pilots closer than three cycles
     - Queued in the 16-entry FIFO and issued three cycles apart. A pilot that arrives
       when it cannot issue, while the FIFO holds 16 and its head neither issues nor is
       discarded, is dropped and counted in STS_OVERFLOW.
   * - Two slot ends close together
     - They are at least three cycles apart at issue and flow through the pipelined
       stages 7 to 12 in order. Each leaves one write-back in the holding register, and a
       free STATE cycle comes before the next one needs it.
   * - A user's pilot soon after its own slot end
     - The pilot waits at the FIFO head until the slot end's write-back is in STATE, so
       it reads the cleared sums. Pilots behind it wait as well.
   * - Frequency update output, slot end and restart update in one cycle
     - The slot end takes the output register. The restart update goes out in the next
       free cycle.
   * - Pilot with path 6 or more, or a user beyond ``USERS``
     - Dropped at the input register and counted in STS_RANGE. It does not enter the FIFO.
   * - Restart while the user's pilots or slot end are in flight
     - The restart is held until the user is idle in the loop. Pilots of the user that
       reach the FIFO head meanwhile are discarded and counted in STS_DISCARD. The SRAM
       writes follow, and only then is the restart update sent, so no older update can
       overwrite the configured word in the slice. Pilots that arrive after
       ``sts_restart_done`` are processed normally.
   * - Pilot for a user not restarted since core reset
     - Processed with whatever the loop SRAMs hold. The resulting update is overwritten by
       the restart that must come before the user is made active.
   * - Second FREQ write while a restart is pending
     - Cannot occur. The ring handshake of the first write ends only after
       ``sts_restart_done``, and the node refuses other requests (status 3) until then.
   * - Ring request while the core is in reset
     - Forwarded at once with status 2. The node sees the core reset through its
       synchronizer within three ring cycles of the reset reaching the core.
   * - Ring request held when the core reset begins
     - If the node sees the core reset before ``ack``, it lowers ``req`` and sends the
       packet with status 2. If it saw ``ack`` first, the packet gets status 1. Either
       way the answer leaves when the node next sends, later than the two cycles of a
       request that arrives during the reset.
   * - Ring request in the first four ring cycles after ``core_rst_n`` rises
     - Refused with status 2 or done, either outcome. From then on it is done, or refused
       with status 3 if the node is busy. It is never lost.
   * - Ring traffic during ring reset
     - Nothing is taken from ``ring_in``. ``ring_out_valid`` is low from the fourth
       ``ring_clk`` edge at which ``ring_rst_n`` is sampled low, since the reset passes
       the two synchronizer flops and the distribution register first. Until then
       ``ring_out`` carries what the node holds, undefined after power-up, and the
       neighbour ignores it. A held packet is dropped. The core sees ``req`` fall and
       lowers ``ack``, so no handshake is left half finished. Whether a write already
       seen by the core was performed is left open, and nothing reports it.
   * - Ring request in the first four ring cycles after ``ring_rst_n`` rises
     - Dropped or handled, either outcome. After that, once the node has seen a cycle with
       ``ring_in_valid`` low, a request is handled, or refused with status 3 until the
       node has seen ``ack`` low.
   * - Packet cut by a ring reset
     - After its reset the node takes nothing from ``ring_in`` until it has seen one cycle
       with ``ring_in_valid`` low, so a data beat cannot be taken for a header. A header
       whose data beat does not follow in the next cycle is neither executed nor refused.
       It is passed on alone, with its hop decremented and its other fields unchanged.
   * - Samples and pilots during core reset
     - Ignored. ``chip_valid`` is 0 from the fourth ``core_clk`` edge at which
       ``core_rst_n`` is sampled low, since the reset passes the two synchronizer flops
       and the distribution register first. Until then the chip outputs carry what the
       pipelines hold, undefined after power-up, and the receiver ignores them.
   * - Samples and pilots just after ``core_rst_n`` rises
     - Counting ``core_clk`` edges from the first at which ``core_rst_n`` is sampled high,
       transfers are taken from edge 6 on. A transfer before that is either ignored or
       taken whole.
