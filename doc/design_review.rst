Lishui-AFC design review
========================

The plan was reviewed twice by readers who had no part in it. Each row below is a fault
that held, with the case that shows it, the fix in this design and what covers it. R1 to
R10 come from the first review and S1 to S5 from the second.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Pilots two cycles apart let the next pilot of a user read the state SRAM before
       the previous one has written it. A burst of 64 slot-aligned users keeps the port
       busy, so no integrator write-back finds a cycle.
     - high
     - Pilots issue at least three cycles apart. Symbol SRAM read at 2, registered at 3,
       written at 4. State SRAM read at 4, registered at 5, written at 6. One free cycle
       in three on each loop SRAM, and one holding register for the write-back.
     - bench run test=pilots (passes, signoff-2); sign-off's setup slack of afc_loop at
       the slow corner (+53.2 ps, signoff-2)
   * - R2
     - User 9's last pilot of a slot is also a new finger's first symbol. Gating only the
       state write still leaves S + p in the final sums, and masking about 100 bits is
       beyond the spare cells.
     - high
     - A registered difference enable gates product and power into the sums, with the
       new-path input register kept beside it. B changes only the enable's input, and
       the sums clear at a slot end regardless.
     - The B stepping's ECO (``eco/b_loop.tcl``: 2 spare gates at the difference enable),
       its bench case test=overrun,then=new_path with a new-path pilot as the first, a
       middle and the last of a slot (passes on B's RTL, fails on A's), B's equivalence
       proof and the GDS XOR (B's loop and top SIGNOFF PASS, the XOR differs only on M2
       to M6 and V1 to V5, and the netlist is equivalent to B's RTL, signoff-2). In A,
       the project's check of setup slack at the two enables (486.8 and 488.5 ps, at
       least 300 ps).
   * - R3
     - After core reset, or when a context is reused, the loop's integrator, sums and
       previous symbols are whatever the SRAMs hold, and the first slot end sends a word
       built from the old call.
     - high
     - A FREQ write restarts the user in the loop. Software must restart a user before it
       makes it active.
     - bench runs test=restart and test=core_reset (pass, signoff-2)
   * - R4
     - With ``core_rst_n`` low and ``ring_clk`` running, a request reaches a ring node
       that does not see the core reset, and the core performs it afterwards.
     - medium
     - The core reset is synchronized into the ring domain, and requests are refused
       with status 2 while it is set. The core reset lasts long enough for the node to see
       it, and a ring reset alone leaves no half-finished handshake.
     - bench runs test=core_reset, test=ring_reset and test=both_resets (pass,
       signoff-2)
   * - R5
     - The kit has no MUX2 cell, so no spare MUX2 can be placed.
     - medium
     - The spare MUX2 is an AO22x1 with its own INVx1, placed together.
     - the project's spare-cell check, which requires the AO22x1 and its inverter in every
       cluster (passes at every level, signoff-2), and B's ECO, which uses four of these
       MUX2s
   * - R6
     - The base roll at a slot start needs the old word, which the loop has already
       overwritten. A 100 Hz step gives a 24 degree phase step.
     - medium
     - The update carries the old word, and the slice's roll unit moves the base by
       n_end chips at the old word. A fetch made before the update keeps the old word and
       is counted in n_end.
     - bench runs test=tracking and test=rollover (pass, signoff-2)
   * - R7
     - A 10% derate understates the typical-only SRAM views at the slow corner (305 ps,
       not 240 ps, clock to output), and both same-cycle SRAM paths lose about 80 ps.
     - medium
     - SRAM paths are budgeted and constrained at 1.40 late at the slow corner and
       0.75 early at the fast corner, and figures that rest on them are estimates.
     - sign-off's slack of afc_slice and afc_loop at the slow and fast corners (setup
       +93.5 and +53.2 ps, hold +11.1 and +12.1 ps, signoff-2)
   * - R8
     - A top grid on M8 and M9 breaks the top's M7 limit and blocks the SoC over all six
       instances.
     - medium
     - Supply stays within each level's layers. The top's M7 straps are the supply pins,
       with sources where the SoC's grid lands, at a pitch of 20 um or less.
     - sign-off's routing check at each level and its drop analysis of afc_top (1.907%
       of the 2.0% share, signoff-2)
   * - R9
     - ``USERS`` set from the synthesis count lands near 125,000 cells as placed, since
       spares, hold buffers and trees add about 7,000.
     - medium
     - ``USERS`` is set from the synthesis count plus a stated allowance for spares,
       trees and hold buffers, and the first placement checks it.
     - cell counts of the first placement at each level in the runs table (place-2), and
       the placed counts of signoff-2 (4 x 30,015 + 14,020 + 10,227)
   * - R10
     - Registering the pilot port in the top as well as in the loop makes the update 16
       edges.
     - medium
     - The pilot port feeds the loop directly and is registered once, inside it, for 15
       edges of the 17 allowed.
     - latency assertions in the RTL on each uncontended update in every bench run: 12
       edges in the loop, 1 at the top and 2 in the slice, 15 in all, printed by each
       pass (every bench run passes, signoff-2); in B the same 15 for held slots and
       new-path last-of-slot pilots
   * - S1
     - A reused context is restarted while the old user's pilots are still in the loop.
       A pilot's state write at edge 6 restores the old sums and integrator after the
       restart's write at 5, and a later slot end sends the old word to the slice.
     - high
     - The restart is held until the user has no pilot, slot end or write-back in the
       loop, and its pilots are discarded and counted meanwhile. The configured word is
       sent to the slice only after the SRAM writes.
     - bench run test=restart (passes, signoff-2)
   * - S2
     - A user's 12 pilots come back two cycles apart. Every other one is dropped,
       including the last of the slot, so the slot never ends.
     - high
     - A 16-entry pilot FIFO, bypassed when empty, queues bursts and issues them three
       cycles apart. Only a pilot that meets a full FIFO is dropped, and it is counted.
     - bench run test=pilots (passes, signoff-2)
   * - S3
     - A restart leaves the state SRAM's current word as it was, so the first slot end of
       the new user rolls the base with the old user's word. Going from -1.3 to +1.3 kHz
       that is a 264 degree phase jump.
     - high
     - The restart writes the configured word as the current word too, and its update to
       the slice sets the base to 0.
     - bench run test=restart (passes, signoff-2)
   * - S4
     - With one-path users each lane needs a fetch every 4 cycles, all that the shared
       SRAMs give, and update and roll accesses come first. A lane that does not wait
       derotates a user with the previous user's word and base.
     - medium
     - A lane waits for its fetch before it starts a user.
     - bench run test=fewpaths (passes, signoff-2)
   * - S5
     - The core reset falls just after a ring edge, and a write arrives before the ring
       node has seen the reset. The node accepts it, and the core loses it without a
       refusal.
     - medium
     - A request counts as accepted only on the core's ``ack``. If the node sees core reset
       first, it withdraws ``req`` and sends the request on with status 2.
     - bench runs test=core_reset and test=both_resets (pass, signoff-2)
