roll-1: the slice's roll unit, a restart behind a self roll and a full roll queue
=================================================================================

Two faults of the slice's roll unit showed at the block's ports, on both steppings, with
legal input. Both are mended in the RTL (commit 39a4a11), the testbench has a run for
each that fails on the old RTL and passes on the new one, and the roll queue's room is
checked for the roll unit alone. The slice, and so the top, were laid out again, and B's
loop and top were made again on A's result (run signoff-3, below).

Faults
------

A restart that meets a self roll. At the grant of the fetch that takes a user to 4096
chips the lane queues a self roll, but the roll unit took it from the phase pipeline's
read register, two cycles after the grant. An update that reached the slice in the
cycle after the grant entered the queue first. Two normal rolls commute, so only a
restart showed it: the restart wrote BASE = 0 and the self roll then wrote
0 + 4096 x w. With user 115 (slice 3, local id 28) and w = 2,078,332 the restarted
user's first chip used table index 729 instead of 0, and every later chip kept the
offset of 191,348,736.

A full roll queue. The queue had four entries and took a roll only while it had room.
Nothing held the lanes' self rolls back and updates cannot be refused, so with sixteen
users of a slice at 4096 chips in one pass, or slot ends every third cycle, rolls were
dropped without a trace. Their users' roll pending flags never cleared and their lanes
stopped until a core reset.

Mend
----

- The self roll is queued from the request register, with the word at the frequency
  SRAM's output, in the cycle after the grant. An update of that cycle enters behind it.
- The loop's write takes the frequency SRAM alone, so the roll unit reads and writes the
  base SRAM ahead of the lanes in every cycle, the frequency write's included. A roll
  takes two base cycles, and the loop sends at most one slot end in three cycles and
  one restart a ring packet, so rolls are served faster than they come.
- A lane's fetch that would queue a self roll is granted only while the queue is empty,
  counting a self roll granted in the cycle before.
- A restart drops the user's rolls that have not written, in the queue or in the phase
  pipeline, since it overwrites their result. It never waits behind them.
- A roll of one user behind another still waits at the head up to six cycles, so the
  queue has six entries. The write queue is gone, since a write is never refused, and
  so is the phase pipeline's user chain. Uncontended, a roll now writes BASE 7 cycles
  after its update writes FREQ (it was 8).
- An assertion in the roll unit fails on any roll that finds the queue full.

Synthesis of the slice (the flow's synthesis report):

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - registers
     - area (um2)
   * - 10cdbb3 (before)
     - 22,523
     - 6,701
     - 6,606.9
   * - 39a4a11, four entries (trial)
     - 22,261
     - 6,612
     - 6,571.9
   * - 39a4a11, six entries
     - 22,535
     - 6,677
     - 6,614.6

The first trial of the mend kept four entries, dropped nothing at a restart, and let a
self roll in with one roll waiting. A bounded model check of it failed at step 12, where
a self roll and an update of one user block the head for six cycles while a self roll
of another user, two slot ends and a restart arrive. Letting self rolls in only on an
empty queue and dropping a restart's earlier rolls still overflowed four entries under
random traffic (a chain of a self roll and a slot end of one user, a restart and two
slot ends), which the six entries hold.

Checks
------

Testbench runs ``roll_order`` and ``roll_queue`` (written from the bug reports and the
interface by a second engineer; seed 1; each is chained behind a short
run, ``+test=ring_reset +next=roll_order`` and ``+test=core_reset +next=roll_queue``,
since sign-off takes twelve bench runs at most):

.. list-table::
   :header-rows: 1

   * - run
     - RTL 10cdbb3, A and B
     - RTL 39a4a11, A and B
   * - roll_order
     - fails: the user's chip group matches neither its phase before the restart nor 0 + n x w' after it (chip 0 at 4096 x 2,078,332)
     - passes; 4 of 16 restarts reach the slice one cycle after the fetch at 4096 chips
   * - roll_queue
     - fails: sixteen self rolls and four slot ends, a user with 2 chip groups in 40 words; slot ends every third cycle, a user with 0
     - passes; every user of the slice gets 40 chip groups in the 40 words after each burst

The roll unit alone, ``formal/``, with every input that keeps the loop's rates (slot
ends three cycles apart, restarts 40 apart, a user's slot end 12 cycles after its last
update and its restart 2, self rolls as the slice grants them, 16 user ids):

- ``make check-roll-queue``: a bounded check (ABC's bmc3) over the first 40 cycles from
  reset passes in about 90 s. Depth 45 took 23 minutes, so 40 is what CI runs.
- ``make check-roll-queue-selftest``: the same with slot ends in consecutive cycles is
  refused within seconds, as it must be.
- ``make stress-roll-queue``: random traffic at the same rates, 4,000,000 cycles a seed;
  seeds 1 and 2 saw at most 4 and 5 rolls waiting of six. With restarts 12 cycles apart
  instead of 40 the same run overflows the queue within 60,000 cycles, so the room rests
  on the ring's rate of restarts (one a request packet of two ring cycles, 45 core
  cycles, and the node holds one request at a time).
- ``make prove-roll-queue``: PDR for every cycle did not finish. With 16 ids it reached
  frame 25 in its one-hour limit, with 8 ids frame 23; neither gave a verdict, so no
  proof is claimed.

Mutants. The CI's mutant runs on these RTL and testbench (commit 6721eea, a dry run of
``.ci/run`` on a clean clone) passed at every level, with three survivors that were new:

- slice #93: ``flight_valid[3]`` stuck at 0 in the head's same-user check. A roll at
  that stage writes BASE in the next cycle, and a write takes the base SRAM ahead of a
  read, so a read requested beside it is refused and retried after the write. The
  mutant gives the same cycles at the ports; it is argued equivalent, not proved.
- top #3: the self-roll load of one queue entry compares with the tail's bit 0
  inverted, in ``u_slice3`` only, so a self roll entering at that tail position is lost.
  The bench's self rolls in slice 3 did not reach every position. ``roll_queue`` now also
  starts twelve users without updates in each other slice, whose self rolls enter every
  queue position twice (commit 2e0962b). By hand, with the mutant in ``u_slice3`` for
  each of the six entries, the run fails every time (a phase jump of exactly 4096 x w,
  and users served one or two groups in 40 words); the unmutated RTL passes.

Layout and sign-off (run signoff-3)
-----------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 6721eea, at 15 cores,
rebuilt every level (the slice from synthesis; the loop from the same netlist as 1.2),
B's loop by the ECO script on A's final loop and B's top, then ran sign-off on the five
configurations and the project's checks. The layouts took about 20 minutes and the
whole run about 2 h 45 min. Its last lines:

.. code-block:: text

   SIGNOFF PASS afc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS afc_loop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS afc_loop_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS afc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS afc_top_b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   gds-xor: PASS, differences only on M1 and above
   signoff: every step passed

.. list-table::
   :header-rows: 1

   * - figure (sign-off's, or the project check named)
     - release 1.2 (release-4)
     - main (signoff-3)
   * - slice cells placed / cell area
     - 26,181 / 4,651.7 um2
     - 26,053 / 4,654.9 um2
   * - slice utilization (check-utilization)
     - 51.79%
     - 51.82%
   * - power: slice / loop / block (B)
     - 15.554 / 15.672 / 83.566 (83.567) mW
     - 15.527 / 15.672 / 83.554 (83.555) mW
   * - setup, slow: slice / loop / top (B loop, B top)
     - +56.0 / +33.1 / +90.1 (+33.0, +90.3) ps
     - +51.2 / +33.1 / +100.9 (+33.0, +126.8) ps
   * - hold, fast: slice / loop / top
     - +9.3 / +9.1 / +13.9 ps
     - +8.9 / +9.1 / +13.8 ps
   * - flat timing, hold: slice / loop / top flat (B top flat)
     - +9.3 / +9.1 / +9.1 (+9.1) ps
     - +9.0 / +9.1 / +9.0 (+8.7) ps
   * - flat timing, setup: top flat (B)
     - +24.1 (+24.0) ps
     - +24.1 (+24.0) ps
   * - hold cells, block (scan inputs)
     - 2,473 (509)
     - 2,525 (393)
   * - static drop: slice / loop / top
     - 0.538 / 0.733 / 1.970%
     - 0.374 / 0.733 / 1.966%

The top's flat runs now read the partitions' SRAMs at their derated delay. From the flat
session of ``afc_top-func-slow`` on signoff-3's layouts, a path from the loop's state
SRAM (the issue's figure for the old constraints was 229 ps of clock-to-output):

.. code-block:: text

   381.2  381.2   clock network delay (propagated)
   305.2  686.4 ^ u_loop/u_state_sram.u_ram/rd_out[127] (fakeram_256x128)
   513.1   slack (MET)

The worst flat paths are where they were in 1.2: setup at a loop register
(``u_loop/stage4_power[23]``, +24.09 ps) and hold at the slices' chip buffer inputs
(``g_lane[3].u_lane.u_buffer.u_ram/wd_in[61]``, +8.97 ps), both with 5 ps or more to
spare under the new hold floor.

Commits after 6721eea change the testbench (2e0962b), the roll queue's checks, documents
and records, and the hand-off's SDC writer, none of them an input of the layouts or of
sign-off's layout and timing checks. Sign-off's lock, design, bench, coverage and mutant
checks were run again at 2e0962b on all five configurations (below), and a dry run of
the landing checks (``.ci/run``, empty HOME) passed on 6721eea in about 50 minutes.

Bench, coverage and mutants at 2e0962b (``signoff run ... --only
lock,design,bench,coverage,mutants`` on a clean clone, with B's sources made first):

.. list-table::
   :header-rows: 1

   * - configuration
     - lines, branches
     - mutants, all and control
     - bench runs' time
   * - afc_slice
     - 99.8%, 99.9%
     - 93.3%, 95.0% (survivors #10, #12, #93)
     - 49 s
   * - afc_loop
     - 100.0%, 100.0%
     - 96.7%, 95.0% (survivors #14, #107)
     - 50 s
   * - afc_top
     - 99.9%, 99.9%
     - 100.0%, 100.0% (none)
     - 58 s
   * - afc_loop_b, afc_top_b
     - loop 100.0%, 100.0%; top 99.9%, 99.9%
     - loop 96.7%, 95.0% (survivors #16, #107, the loop's #14 and #107 of A); top 100.0%, 100.0%
     - 45 s and 57 s

Sign-off's gate-level runs of the bench (gatesim) were not repeated at 2e0962b; they
passed in signoff-3 with the bench of 6721eea.

The hand-off views of signoff-3's layouts (``make handoff``, ``make handoff STEPPING=b``,
``make handoff-check`` for each stepping and ``make handoff-check-selftest``) met at
every mode and corner; the least hold at the top's ports is +9.23 ps at
``ring_in_data[28]`` (fast), A and B, and the self-test refused its three broken view
sets. The hand-off's SDC writer had to learn that the top's constraints now look up
SRAM cells: it finds none, since the partitions' views carry their SRAMs' derates.

Not checked: the phase jump of the report's third case (a self roll lost while an
earlier roll of the same user cleared its flag) is not reached by ``roll_queue``; on the
old RTL its dropped update roll had n_end = 0. ``roll_order`` sets its aim by timing
constants that were measured with probes inside the design, outside the repository; it
prints how many of its restarts it aimed one cycle after the grant.
