release-3: the release run of 1.2, cut by a full disk
=====================================================

``make signoff SIGNOFF_ARGS=--release`` started at 05:41 UTC on 2026-12-27 on a fresh
clone of commit 0afab0a with an empty ``build/``, on 15 cores. By 06:00 it had rebuilt
every level of A to GDS from the same RTL as releases 1.0 and 1.1, on the narrower
outline, cut B's loop from A's final loop with the same ECO script and merged B's top;
the final DEFs equal trial outline-8's line for line (comment lines aside) at all three
levels and at B's loop. The committed feed points matched the layouts. The sign-off
runs then ended SIGNOFF PASS with the release bars at the slice and the loop:

.. code-block:: text

   SIGNOFF PASS afc_loop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS afc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At about 07:05 the disk of the build machine filled up, with our own trial clones and
DRC review draws beside the run, and every process on the machine stopped. The runs of
``afc_loop_b`` and ``afc_top`` were in progress (their reports hold ``No space left on
device`` tracebacks), and ``afc_top_b``, the project's checks, the GDS XOR, B's
equivalence proof and B's flat timing never ran. The release is therefore not made, and
release 1.1 stays the released version.

The sign-off runs of ``afc_top`` and ``afc_loop_b`` were started again in release mode
on the same build after the disk was cleared. ``afc_loop_b`` ended
``SIGNOFF PASS afc_loop_b: 30 passed; not applicable: antenna, rebuilt, levels, faults``.
``afc_top``'s was stopped by us to free the machine for a CI dry run and did not end.
Neither is part of one ``make signoff``, so they do not make the release.

The sign-off record (``runs/signoff.csv``) was renewed before the release from runs
with ``--record`` on the layouts of trial outline-8 (commit 436f68b, whose layout inputs
equal the release commit's): full runs of the slice, the loop and B's loop, each ending
SIGNOFF PASS, and runs of placement, routing, slack, electrical, clocks, power, drop and
levels at both tops, since a top counts its partitions' power only from runs that
passed whole. The release run's record check passed at the slice and the loop.

Figures against release 1.1
---------------------------

Release 1.2's figures come from the record runs on outline-8's layouts, which the
release run rebuilt line for line, and agree with the release run's own at the slice
and the loop.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (release-2)
     - release 1.2 (release-3)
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
     - 348 / 286 / 699, 2,377 (488)
   * - placed cells, slice / loop / top, block
     - 25,979 / 13,035 / 8,589, 125,540
     - 26,181 / 13,085 / 8,585, 126,394
   * - cell area, slice / loop / top (um2)
     - 4,647.2 / 2,171.2 / 1,206.9
     - 4,651.7 / 2,174.0 / 1,202.7
   * - power, slice / loop / B loop (mW)
     - 16.258 / 15.705 / 15.707
     - 15.554 / 15.672 / 15.673
   * - clock power, slice / loop / top (mW)
     - 3.963 / 1.704 / 2.488
     - 3.231 / 1.663 / 2.333
   * - power, top alone / block, A and B (mW)
     - 5.807 / 86.544, 86.546
     - 5.581 / 83.467, 83.468
   * - setup, slice / loop / top; B loop / B top (ps)
     - +90.2 / +29.8 / +60.2; +29.8 / +85.4
     - +56.0 / +33.1 / +96.4; +33.0 / +114.3
   * - hold, slice / loop / top; B loop / B top (ps)
     - +8.2 / +9.3 / +9.8; +9.3 / +9.8
     - +9.3 / +9.1 / +12.2; +9.1 / +12.2
   * - static drop, slice / loop / top
     - 0.784% / 0.381% / 1.906%
     - 0.538% / 0.733% / 1.969%
   * - clock skew and slew, slice / loop / top (ps)
     - 13.8, 31.9 / 18.4, 34.0 / 40.3, 21.4
     - 27.7, 34.8 / 22.7, 35.0 / 34.9, 25.8
   * - insertion at the top's flops, sign-off, slow (ps)
     - 419.8
     - 375.1
   * - router violations after routing, slice / loop / top / B loop
     - 2 / 3 / 36 / 3
     - 0 / 0 / 0 / 0
   * - SLVT share, slice / loop / top alone / top flat
     - 0.65% / 6.87% / 14.11% / 2.21%
     - 0.47% / 5.41% / 12.23% / 1.78%
   * - spares, slice / loop / top (share, farthest)
     - 2.25%, 8.8 um / 2.45%, 14.2 um / 5.05%, 16.0 um
     - 2.25%, 8.9 um / 2.45%, 13.7 um / 5.04%, 15.9 um
   * - B's spare gates
     - 18 in clusters 25, 14, 13, 7, 10
     - 18 in clusters 23, 3, 7, 1, 4
   * - B's enables, setup slack (ps)
     - 467.9 / 473.8
     - 438.5 / 490.7

Worst paths
-----------

``make worst-paths`` reads the flat timing runs' path reports: the worst setup path at
the slow corner and the worst hold path at the fast corner of each level, over both
modes, with its logic levels and how the data path's delay splits between cells and
wires (a cell's input pin carries the wire delay, its output the cell's). Release 1.1's
lines come from the same script on release-2's layouts and extraction, run afterwards;
release 1.2's from the flat runs on outline-8's layouts with the record runs'
extraction, since the release run never reached its checks.
The top's worst paths are those of the top timed flat with its partitions.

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
   1.2 afc_top hold func fast: slack -7.2 ps, 1 logic levels, cells 43.0 ps, wires 2.8 ps (6%), chip_out_data[385]$_DFF_P_ -> chip_data[433]

The slice's worst setup path moved from the SRAM address to the phase accumulator,
whose launching flop is clocked 39 ps after the capturing one (``runs/outline-1.rst``);
the logic itself is alike. The loop's worst path is the same adder chain in both
releases, 0.6 ps apart. In both releases nearly all of the data path's delay is in the
cells: the wires add 0 to 3% on the setup paths. The top's worst hold path in 1.2 is an
output port, which misses (README, section Open).

Project checks in the same run
------------------------------

The release run did not reach them. On outline-8's layouts, which equal the release
run's, they ran separately after the run stopped:

.. code-block:: text

   afc_slice: utilization 51.79% against 51.5% to 52% met
   afc_loop: utilization 53.76% against 53.5% to 54% met
   afc_top: widest channel 9.978 um against 10 um met
   hold-cells block: 2377 hold cells against 5000, 488 of them on scan paths against 1000: met
   afc_top flat, with 5 partition instances: 2250 SLVT of 126394 cells, 1.78% against 28% met
   afc_loop func slow: setup slack 438.5 ps at diff_enable$_DFF_P_/D against 300 ps met
   afc_loop func slow: setup slack 490.7 ps at integ_enable$_DFF_P_/D against 300 ps met
   SCAN SHIFT PASS: 12 chains, 3401 cycles, each pattern out after exactly its chain's length
   RESET X PASS: afc_slice, afc_loop and afc_top
   gds-xor: PASS, differences only on M1 and above
   Verdict: EQUIVALENT (exit 0)                         (B's final loop against B's RTL)
   afc_top func fast (flat, 5 partition instances): MISSED, hold slack -7.23 ps
   afc_top shift fast (flat, 5 partition instances): MISSED, hold slack -7.23 ps

Spares met at every level (above), and every other flat run met. The clock-pin slew
check and B's flat timing were not run on these layouts.

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` for A and for B ran on trial outline-8's
layouts, which equal the release's, with sign-off's extraction of the tops from the
record runs: every view of both steppings loaded and met timing in all 12 sessions
each, and the GDS checks passed. The least hold at the top's ports is +7.15 ps at
``smp_pin_data[37]`` at the fast corner, A and B (release 1.1: +5.62 ps). The
insertion at the top's flops is given in ``doc/integration.rst``.

DRC review draws
----------------

``signoff run CONFIG --only drc --seed 2 --out ...`` drew other windows of trial
outline-8's layouts, which equal the release run's. Each draw judges as many windows
as a release run.

.. list-table::
   :header-rows: 1

   * - level
     - draw (seed)
     - markers judged
     - deck's own markers, not judged
   * - ``afc_slice``
     - 2
     - 0
     - 20,785
   * - ``afc_loop_b``
     - 2
     - 0
     - 15,759

The draws of ``afc_loop`` (seed 2) and ``afc_top`` (seeds 2 to 4) were stopped by the
full disk before they ended, and were not run again. The loop's layout is B's loop less
the ECO's cells and wires, so B's draw stands near it, but it was not judged itself.

Not done
--------

- The release itself: one ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout
  of a commit that also fixes the top's flat hold must run again, whole.
- ``afc_top_b``'s sign-off, B's flat timing and the clock-pin slew check on 1.2's
  layouts.
- DRC review draws of the loop and the top.

Release 1.2 was then made by run release-4 (``runs/release-4.rst``), on commit 3ec0753,
after the fixes of ``runs/late-1.rst``.
