signoff-2: one make signoff from a clean checkout, steppings A and B
====================================================================

``make signoff SIGNOFF_ARGS=--record`` ran once on a fresh clone of commit 5b2ade2
with an empty ``build/``, on 15 cores, in 126 minutes. It synthesized and laid out
every level to GDS with the hold ECO stage after routing, wrote the partitions'
abstracts, cut B's loop from A's final loop with ``eco/b_loop.tcl``, merged B's top,
checked the committed feed points against the layouts, ran the sign-off command on all
five configurations (the partitions and B's loop side by side, then the tops), and
then the project's checks, the GDS XOR and B's equivalence proof.

Every step passed but one: ``afc_top_b`` failed setup at the slow corner (below). The
constraints were mended in commit 7e22621, which changes only what B's top timing
reads, and ``signoff run signoff/afc_top_b.toml --record`` ran again on a clone of
that commit over the same ``build/`` (run signoff-2b). Under commit 7e22621 make would
rebuild the top's synthesis and layout, since its constraint file changed; we did not
rebuild them, because the change applies nothing to A and B's top layout is A's.

.. code-block:: text

   SIGNOFF PASS afc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS afc_loop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS afc_loop_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS afc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS afc_top_b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record   (signoff-2b)
   signoff-scripts: every check passed
   gds-xor: PASS, differences only on M1 and above      (afc_loop and afc_top)
   Verdict: EQUIVALENT (exit 0)                         (B's final loop against B's RTL)
   signoff: failed: signoff-runs                        (afc_top_b, first pass)

What changed against signoff-1
------------------------------

- Routing ends with the hold ECO stage (run hold-eco-1). In this run it found nothing
  under 5 ps at any level on the flow's own extraction (worst hold 13.09, 8.76 and
  10.30 ps in the slice, loop and top, functional mode), so no cell was added. The
  loop's layout differs from hold-eco-1's trial because of the squelch port buffers.
- The top bounds the wires from the CTRL register to the loop's squelch pins to 450 ps
  in A. A's view of the loop has no check at those pins, and timing B's hand-off views
  on the layout before gave -324 ps there at the slow corner.
- The loop reserves an input buffer on each squelch pin in A. A first whole run of B
  (commit 6653a95, stopped when the next fault showed) failed
  ``electrical/port_buffers``: B's comparator met the ports with no buffer between, and
  B may add no cell.
- Every scan input of the top gets a port buffer. A first pass of this run (commit
  6653a95) failed ``electrical/port_buffers`` at the top on ``scan_in[3]``, which ran
  straight into a slice's scan pin after the new placement.
- The testbench of commit 8b38d2f, with the tests that kill seven of the last survivors.

B's top failed, then passed
---------------------------

In the first pass ``afc_top_b`` reported::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.12265 ns (at least 0), u_config.cfg_squelch[0]$_SDFFE_PP0P_/QN
         to u_loop/cfg_squelch[0]; 3 of 3550 endpoints miss, by 0.2476 ns in all

The 450 ps bound on those wires took the period's place in the setup check of B's loop
view: required 450 - 174.7 ps of library setup time against 397.9 ps of arrival. The
bound is a budget for pins that A's view leaves unchecked, and B's view checks them
itself. B's configuration now sets ``STEPPING`` to ``b`` in functional mode, and the
constraints apply the bound only without it, so A's timing reads exactly as before.
The same path under B's view, with the bound left out, meets setup (signoff-2b).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - afc_slice
     - afc_loop
     - afc_top
     - afc_loop_b
     - afc_top_b (signoff-2b)
   * - setup, worst of modes and corners
     - +93.5 ps
     - +53.2 ps
     - +31.4 ps
     - +31.5 ps
     - +31.4 ps
   * - hold, worst (fast corner)
     - +11.1 ps
     - +12.1 ps
     - +4.3 ps
     - +12.2 ps
     - +4.3 ps
   * - clock skew, slew (typical)
     - 13.2 ps, 32.0 ps
     - 18.3 ps, 34.3 ps
     - 23.5 ps, 20.9 ps
     - 18.3 ps, 34.3 ps
     - 23.5 ps, 20.9 ps
   * - placed cells
     - 30,015
     - 14,020
     - 10,227
     - 14,020
     - 10,227
   * - utilization
     - 51.8%
     - 53.6%
     - partitions as macros
     - 53.6%
     - partitions as macros
   * - die area (goal)
     - 15,880.5 um2 (15,881)
     - 15,088.9 um2 (15,089)
     - 91,724.9 um2 (91,725)
     - 15,088.9 um2
     - 91,724.9 um2
   * - power (workload, typical)
     - 16.3 mW
     - 15.7 mW
     - 86.8 mW with the partitions
     - 15.7 mW
     - 86.8 mW with the partitions
   * - static drop (share)
     - 0.782% (1.0%)
     - 0.381% (1.0%)
     - 1.907% (2.0%)
     - 0.381% (1.0%)
     - 1.907% (2.0%)
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
     - 0 in 194 of 968 windows, pass
     - 0, pass
     - 0 in 194 of 968 windows, pass
   * - mutants, all and control
     - 93.3%, 100%
     - 96.7%, 95%
     - 100%, 100%
     - 96.7%, 95%
     - 100%, 100%
   * - lines and branches covered
     - 99.8%, 99.9%
     - 100%, 100%
     - 99.9%, 99.9%
     - 100%, 100%
     - 99.9%, 99.9%
   * - bench runs together
     - 38.8 s
     - 44.9 s
     - 53.1 s
     - 44.1 s
     - 44.3 s

The top's hold of +4.3 ps is at ``smp_data[2]`` into its port register at the fast
corner, with the 8 ps uncertainty; the hold ECO stage read it above its 5 ps margin
on the flow's own extraction. Survivors of the mutant draws: in the slice a refused
fetch retried a cycle later (#10) and the lane's roll-pending reset term (#12), in the
loop the restart word on ``frq_old`` (#14) and the restart capture condition (#107),
the same two in B's loop (#16 and #107). Each is explained in the testbench commit
8b38d2f; a monitor on the loop's update port would kill #14, but the bench may not
reach inside the design, and the loop has no bench of its own.

The B stepping
--------------

``eco/b_loop.tcl`` used 18 spare gates of five clusters near the two enables, and
rerouted 32 nets (18 existing, 14 new). Sign-off's frozen check against A's final loop
passed with 0 cells added, removed, moved or resized. The XOR of A's and B's GDS found
no placement that differs (45,965 in the loop, 166,260 at the top) and differences
only on M2 to M6 and V1 to V5 (M5 15.0 um2, M6 6.8, M3 4.6, M4 2.7, M2 0.5 in the
loop). B's final loop netlist is equivalent to B's RTL. B's enables on the flow's
extraction (``make afc_loop-b-timing`` in the trial): ``integ_enable`` +27.2 ps setup
at the slow corner from ``cfg_squelch[1]`` under the 500 ps port budget, +22.2 ps hold
at the fast corner.

The project's checks
--------------------

.. code-block:: text

   afc_slice: 192 SLVT of 30015 cells, 0.64%; afc_loop: 950 of 14020, 6.78%;
   afc_top: 1242 of 10227, 12.14%; flat with 5 partition instances: 2960 of 144307, 2.05%
   afc_slice: utilization 51.78% against 52% met
   afc_loop: utilization 53.58% against 54% met
   afc_top: widest channel 9.984 um against 10 um met
   spares: slice 2.11% (farthest 8.8 um), loop 2.36% (14.2 um), top 4.46% (16.1 um), met
   flat timing, worst hold of each level (fast corner): slice +10.91, loop +8.43,
     top flat +8.29 ps; worst setup (slow corner): slice +87.11, loop +53.01,
     top flat +26.89 ps; met in both modes at three corners
   afc_loop func slow: setup slack 486.8 ps at diff_enable, 488.5 ps at integ_enable, against 300 ps met
   SCAN SHIFT PASS: 12 chains, 3401 cycles, each pattern out after exactly its chain's length
   RESET X PASS: afc_top, controls known from core cycle 79, none unknown in 399 cycles after reset

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` ran on this run's layouts and extraction
for A: 31 views in 9 s, and 24 timing sessions (the netlist with its SPEF and the
partitions' Liberty, and the block's Liberty alone, in both modes at three corners)
passed; the least hold was +0.80 ps at ``smp_pin_data[2]`` at the fast corner under
the hand-off SDC's plain numbers. For B (``STEPPING=b``, on commit 7e22621 over the same layouts, after signoff-2b) the same 24 sessions passed; the least slacks were +31.4 ps of setup at the slow corner and +0.80 ps of hold at the fast one, and ``make handoff-check-selftest`` refused its three broken view sets.

Not run
-------

The release runs (``signoff run --release``) were not made. ``make signoff`` as a
whole has not yet ended with every step passing in one go, since B's top passed only
in the second run of its configuration. Both were done later, in run release-1
(``release-1.rst``).
