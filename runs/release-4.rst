release-4: the release run of 1.2
=================================

``make signoff SIGNOFF_ARGS=--release`` started at 11:08 UTC on 2026-12-27 on a fresh
clone of commit 3ec0753 with an empty ``build/``, on 15 cores, and ended after 2 hours 31 minutes with every step passed. It
rebuilt every level of A to GDS from the same RTL as releases 1.0 and 1.1, on the
narrower outline of release 1.2 (``runs/outline-1.rst``), with the chip outputs' later
clock branch and the loop's delay cell of ``runs/late-1.rst``, cut B's loop from A's
final loop with the same ECO script and merged B's top. The final DEFs equal those of
trials context-2 (slice and loop) and late-4 (top), on which the record was renewed,
line for line (comment lines aside) at all three levels and at B's loop. The committed
feed points matched the layouts.

.. code-block:: text

   SIGNOFF PASS afc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS afc_loop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS afc_loop_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS afc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS afc_top_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: every step passed

Every report has ``"release": true``, and the pending list is empty. The record check
compared each level's main figures with ``runs/signoff.csv`` and passed at all five.

The record had been renewed before the release from runs with ``--record`` on the
layouts of context-2 and late-4 (commit 8b2e476 and its parent, whose layout inputs equal
the release commit's): full runs of the loop and B's loop, each ending SIGNOFF PASS, the
slice's full run of trial outline-8 (whose slice the later trials kept unchanged), and
runs of placement, routing, slack, electrical, clocks, power, drop and levels at both
tops, since a top counts its partitions' power only from runs that passed whole.

The first release run of 1.2 (release-3, commit 0afab0a) was cut by a full disk, and
the project's flat timing on its layouts missed hold at the chip outputs
(``runs/release-3.rst``). This run keeps the machine's disk clear of trial clones.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (release-2)
     - release 1.2 (release-4)
   * - utilization, slice / loop
     - 49.77% / 53.03%
     - 51.79% / 53.76%
   * - die, slice / loop / top (um)
     - 336.096 x 47.25 / 75.114 x 200.88 / 432.216 x 212.22
     - 323.190 x 47.25 / 74.142 x 200.88 / 418.338 x 212.22
   * - die area, slice / loop / top (um2)
     - 15,880.5 / 15,088.9 / 91,724.9
     - 15,270.7 / 14,893.6 / 88,779.7
   * - hold cells, slice / loop / top, block (at scan inputs)
     - 391 / 220 / 587, 2,371 (267)
     - 348 / 287 / 794, 2,473 (509)
   * - placed cells, slice / loop / top, block
     - 25,979 / 13,035 / 8,589, 125,540
     - 26,181 / 13,087 / 8,730, 126,541
   * - cell area, slice / loop / top (um2)
     - 4,647.2 / 2,171.2 / 1,206.9
     - 4,651.7 / 2,174.1 / 1,220.2
   * - power, slice / loop / B loop (mW)
     - 16.258 / 15.705 / 15.707
     - 15.554 / 15.672 / 15.673
   * - clock power, slice / loop / top (mW)
     - 3.963 / 1.704 / 2.488
     - 3.231 / 1.663 / 2.368
   * - power, top alone / block, A and B (mW)
     - 5.807 / 86.544, 86.546
     - 5.678 / 83.566, 83.567
   * - setup, slice / loop / top; B loop / B top (ps)
     - +90.2 / +29.8 / +60.2; +29.8 / +85.4
     - +56.0 / +33.1 / +90.1; +33.0 / +90.3
   * - hold, slice / loop / top; B loop / B top (ps)
     - +8.2 / +9.3 / +9.8; +9.3 / +9.8
     - +9.3 / +9.1 / +13.9; +9.1 / +13.9
   * - static drop, slice / loop / top
     - 0.784% / 0.381% / 1.906%
     - 0.538% / 0.733% / 1.970%
   * - clock skew and slew, slice / loop / top (ps)
     - 13.8, 31.9 / 18.4, 34.0 / 40.3, 21.4
     - 27.7, 34.8 / 22.7, 35.0 / 72.7, 31.6
   * - insertion at the top's flops, sign-off, slow (ps)
     - 419.8
     - 381.3
   * - router violations after routing, slice / loop / top / B loop
     - 2 / 3 / 36 / 3
     - 0 / 0 / 0 / 0
   * - hold at the top's ports under the hand-off SDC, A and B (ps)
     - +5.62 (``ring_in_data[23]``)
     - +8.84 (``ring_in_data[28]``)

The top's skew of 72.7 ps is the chip outputs' registers standing about 20 ps after the
top's other flops on purpose (``runs/late-1.rst``); sign-off's bound on registers of
port paths, 44.4 ps from the mean, reads 35.5 ps.

Worst paths
-----------

``make worst-paths`` reads the flat timing runs' path reports: the worst setup path at
the slow corner and the worst hold path at the fast corner of each level, over both
modes, with its logic levels and how the data path's delay splits between cells and
wires (a cell's input pin carries the wire delay, its output the cell's). Release 1.1's
lines come from the same script on release-2's layouts and extraction
(``runs/release-3.rst``); release 1.2's from this run. The top's worst paths are those
of the top timed flat with its partitions.

.. code-block:: text

   1.1 afc_slice setup func slow: slack +88.4 ps, 18 logic levels, cells 656.7 ps, wires 17.4 ps (3%), g_lane[1].u_lane.g_context[4].u_context.mask[4]$_SDFF_PP0_ -> u_base.u_ram
   1.1 afc_slice hold func fast: slack +8.8 ps, 0 logic levels, cells 35.6 ps, wires 1.4 ps (4%), g_lane[2].u_lane.g_context[2].u_context.g_delay[2].path_delay[2]$_SDFF_PP0_ -> g_lane[2].u_lane.g_context[6].u_context.g_delay[2].path_delay[0]$_SDFF_PP0_
   1.1 afc_loop setup func slow: slack +24.7 ps, 25 logic levels, cells 809.5 ps, wires 3.5 ps (0%), stage3_ii_low[2]$_DFF_P_ -> stage4_power[23]$_DFF_P_
   1.1 afc_loop hold func fast: slack +9.0 ps, 2 logic levels, cells 62.7 ps, wires 14.2 ps (18%), state_word[54]$_DFF_P_ -> u_state_sram.u_ram
   1.1 afc_top setup func slow: slack +24.7 ps, 25 logic levels, cells 809.5 ps, wires 3.5 ps (0%), u_loop/stage3_ii_low[2]$_DFF_P_ -> u_loop/stage4_power[23]$_DFF_P_
   1.1 afc_top hold func fast: slack +8.8 ps, 0 logic levels, cells 35.6 ps, wires 1.4 ps (4%), u_slice3/g_lane[2].u_lane.g_context[2].u_context.g_delay[2].path_delay[2]$_SDFF_PP0_ -> u_slice3/g_lane[2].u_lane.g_context[6].u_context.g_delay[2].path_delay[0]$_SDFF_PP0_
   1.2 afc_slice setup func slow: slack +55.9 ps, 20 logic levels, cells 750.6 ps, wires 6.3 ps (1%), u_phase.product_sum[12]$_DFF_P_ -> u_phase.phase1_index[9]$_DFF_P_
   1.2 afc_slice hold func fast: slack +9.3 ps, 1 logic levels, cells 68.5 ps, wires 5.8 ps (8%), smp_data_q[28]$_DFFE_PP_ -> g_lane[3].u_lane.u_buffer.u_ram
   1.2 afc_loop setup func slow: slack +24.1 ps, 25 logic levels, cells 803.2 ps, wires 3.2 ps (0%), stage3_ii_low[2]$_DFF_P_ -> stage4_power[23]$_DFF_P_
   1.2 afc_loop hold func fast: slack +9.1 ps, 0 logic levels, cells 33.7 ps, wires 0.4 ps (1%), stage4_iq_low[7]$_DFF_P_ -> symbol_word[2][106]$_DFF_P_
   1.2 afc_top setup func slow: slack +24.1 ps, 25 logic levels, cells 803.2 ps, wires 3.2 ps (0%), u_loop/stage3_ii_low[2]$_DFF_P_ -> u_loop/stage4_power[23]$_DFF_P_
   1.2 afc_top hold func fast: slack +9.1 ps, 0 logic levels, cells 33.7 ps, wires 0.4 ps (1%), u_loop/stage4_iq_low[7]$_DFF_P_ -> u_loop/symbol_word[2][106]$_DFF_P_

The slice's worst setup path moved from the SRAM address to the phase accumulator,
whose launching flop is clocked 39 ps after the capturing one (``runs/outline-1.rst``);
the logic itself is alike. The loop's worst setup path is the same adder chain in both
releases, 0.6 ps apart, and it is also the top's worst flat. In both releases nearly all
of the data path's delay is in the cells: the wires add 0 to 3% on the setup paths. The
top's worst hold flat is now a register-to-register scan path inside the loop, as in
the loop alone; the chip outputs, which missed by 7.2 ps on the candidate before the
later branch, read +15.0 ps (trial late-4, whose layout this run equals).

Project checks in the same run
------------------------------

.. code-block:: text

   afc_slice: utilization 51.79% against 51.5% to 52% met
   afc_loop: utilization 53.76% against 53.5% to 54% met
   afc_top: widest channel 9.978 um against 10 um met
   afc_slice: spares met     (2.25%, farthest 8.9 um)
   afc_loop: spares met      (2.45%, farthest 13.7 um)
   afc_top: spares met       (4.97%, farthest 15.9 um)
   hold-cells block: 2473 hold cells against 5000, 509 of them on scan paths against 1000: met
   afc_top flat, with 5 partition instances: 2430 SLVT of 126541 cells, 1.92% against 28% met
   clock-pin slew met at every level, mode and corner (18 runs)
   flat timing met at every level, mode and corner (18 runs)
   afc_loop func slow: setup slack 438.6 ps at diff_enable$_DFF_P_/D against 300 ps met
   afc_loop func slow: setup slack 490.7 ps at integ_enable$_DFF_P_/D against 300 ps met
   SCAN SHIFT PASS: 12 chains, 3401 cycles, each pattern out after exactly its chain's length
   RESET X PASS: afc_slice, afc_loop and afc_top
   gds-xor: PASS, differences only on M1 and above            (loop and top)
   Verdict: EQUIVALENT (exit 0)                               (B's final loop against B's RTL)
   B's flat timing met at the loop and the top, both modes, three corners

The flat timing's worst figures, slow setup and fast hold over both modes:

.. list-table::
   :header-rows: 1

   * - level
     - setup (ps)
     - hold (ps)
   * - ``afc_slice``
     - +55.95
     - +9.27
   * - ``afc_loop``
     - +24.09
     - +9.13
   * - ``afc_top`` flat
     - +24.09
     - +9.13
   * - B's loop
     - +24.00
     - +9.13
   * - B's top flat
     - +24.00
     - +9.13

B's ECO used the same 18 spare gates as in the candidate, in clusters 23, 3, 7, 1 and 4
near the two enables, rerouted 32 nets, and its router check found 0 violations; B's
frozen check passed in ``afc_loop_b``'s run.

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` for A and for B ran on this run's build
once its sign-off runs of the tops had written their extraction: every view of both
steppings loaded and met timing, and the GDS checks passed. The least hold at the top's
ports is +8.84 ps at ``ring_in_data[28]`` at the fast corner, A and B (release 1.1:
+5.62 ps; 1.2's candidate before the chip outputs' later branch: +7.15 ps). The
insertion at the top's flops, given in ``doc/integration.rst``, equals late-4's.

DRC review draws
----------------

``signoff run CONFIG --only drc --seed 2 --out ...`` drew other windows of 1.2's
layouts. Each draw judges as many windows as a release run.

.. list-table::
   :header-rows: 1

   * - level
     - layout drawn
     - draw (seed)
     - windows
     - markers judged
     - deck's own markers, not judged
   * - ``afc_slice``
     - trial outline-8's, equal to this run's
     - 2
     - 36 of 165
     - 0
     - 20,785
   * - ``afc_loop``
     - trial context-2's, equal to this run's
     - 2
     - 36 of 168
     - 0
     - 15,735 in 11 rules
   * - ``afc_loop_b``
     - trial outline-8's, one delay cell fewer than this run's
     - 2
     - 36 of 168
     - 0
     - 15,759
   * - ``afc_top``
     - trial late-4's, equal to this run's
     - 2
     - 185 of 924
     - 0
     - 114,365 in 15 rules

The slice's and B's loop's draws ran in the first release run's session
(``runs/release-3.rst``); B's loop has gained one delay cell since, and was not drawn
again. B's top was not drawn: its GDS differs from A's only inside the loop's cell.
The draws and the release's own sample together still do not cover every window.
