late-1: hold at the chip outputs and at the loop's state SRAM, flat in the top
==============================================================================

On trial outline-8's layouts (the candidate of release 1.2) the project's flat timing of
the top missed hold at the chip outputs at the fast corner: -7.23 ps at
``chip_data[433]``, TNS -393 ps, in both modes, while the top alone met it at sign-off
(+12.2 ps) and under the hand-off constraints (+7.15 ps). These trials find the cause,
move the chip outputs' registers to a later branch of the top's tree, and clear a second
short end that the first had hidden. Trials ran on clones of the commits named, with the
partitions of outline-8 and the top built again from the clock tree (late-1, late-2),
the loop from routing and the top from the floorplan (context-2), or context-2's
partitions and the top from the clock tree (late-3, late-4), on 4 threads; figures are sign-off's
(``--only slack,clocks``) and the project's flat timing (``make flat-timing``) on each
trial's routed layouts.

Cause
-----

Flat, the chip outputs' budgets count from the mean clock arrival over every register
of the block, and the reference register is the one nearest that mean. The top alone
counts from the mean over its own registers, and so does the hand-off. The mean arrival
of each level's registers, midway between early and late, at the fast corner
(``clock_arrival`` of the sign-off SDC script, read in the flat session of
``afc_top-func-fast``):

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - outline-8 (ps)
     - late-1 (ps)
     - late-2 (ps)
     - context-2 (ps)
   * - slices 0 to 3
     - 4 x 6,819
     - 249.8, 242.8, 245.9, 253.3
     - 247.3, 240.2, 243.4, 250.8
     - 246.0, 238.9, 242.2, 249.6
     - 241.8, 234.7, 237.9, 245.3
   * - loop
     - 2,810
     - 232.5
     - 230.5
     - 228.9
     - 227.4
   * - top, all
     - 1,346
     - 234.4
     - 238.2
     - 242.0
     - 238.8
   * - top, chip outputs (``chip_out_*``)
     - 496
     - 232.5
     - 242.9
     - 253.1
     - 249.4

The slices' 27,276 registers set the block's mean, 8 to 19 ps after the top's flops,
which the tree builder balances to the trunk and the partitions' views and not to the
slices' registers. The output registers launch early against that mean, by the
difference and by its early and late derates. The smallest change that answers it is at
the output registers alone: moving the whole top tree later would take the same ps from
the input ports' hold flat (``smp_pin_data``, +21.5 ps on outline-8).

The change
----------

After the tree stands, each leaf net that clocks ``chip_out_*`` registers gets a chain
of clock buffers in front of just those registers (``flow/common/late_clock.tcl``,
``LATE_CLOCK_REGISTERS`` and ``LATE_CLOCK_BUFFERS`` in the top's configuration), placed
at their centre, marked as clock nets and dont_touch, and legalized with the stage. The
constraints are then read again, so the top's own reference and its repairs follow.

.. list-table::
   :header-rows: 1

   * - trial
     - commit
     - chain
     - flat hold, fast (ps)
     - top alone setup / hold (ps)
     - port registers from the top's mean, slow (ps)
   * - outline-8
     - 436f68b
     - none
     - -7.23 at ``chip_data[433]`` (TNS -393)
     - +96.4 / +12.2
     - 12.1
   * - late-1
     - a0b1fbc, one buffer set on the command line
     - BUFx12f
     - -0.53 at ``chip_valid[2]``
     - +102.9 / +13.6
     - 16.1
   * - late-2
     - a0b1fbc
     - BUFx12f, BUFx12f
     - +4.41 at ``u_loop/u_state_sram.u_ram/wd_in[126]``; chip outputs over +9.27
     - +73.7 / +13.0
     - 26.2 (sign-off allows 44.4)
   * - context-2 (below)
     - 9fef393
     - BUFx12f, BUFx12f
     - +9.13 at ``u_loop/symbol_word[2][106]``; chip outputs +9.69
     - +82.7 / +14.3
     - 32.3
   * - late-3
     - 9fef393, one BUFx4f set on the command line
     - BUFx4f
     - +6.22 at ``chip_valid[15]``
     - +71.5 / +8.7
     - 31.0 (clock-pin slew 44.2 ps, sign-off allows 60)
   * - late-4
     - 9fef393 with the chain of 8b2e476 set on the command line
     - BUFx2, BUFx6f
     - +9.13 at ``u_loop/symbol_word[2][106]``; chip outputs +14.98
     - +90.1 / +13.9
     - 35.5 (clock-pin slew 31.6 ps)

Late-3 and late-4 ran on context-2's partitions (below) with the top built again from
the tree. The chain's cost, from sign-off's power at the typical workload and
``make check-hold-cells``:

.. list-table::
   :header-rows: 1

   * - trial
     - block power (mW)
     - top's clock / combinational (mW)
     - top's hold cells (data ends)
     - block's hold cells (scan)
   * - outline-8
     - 83.467
     - 2.333 / 0.868
     - 699 (320)
     - 2,377 (488)
   * - context-2, two BUFx12f
     - 83.791
     - 2.598 / 0.919
     - 993 (838)
     - 2,672 (494)
   * - late-3, BUFx4f
     - 83.498
     - 2.310 / 0.899
     - not counted
     - not counted
   * - late-4, BUFx2 and BUFx6f
     - 83.566
     - 2.368 / 0.916
     - 794 (659)
     - 2,473 (509)

Two BUFx12f after each of 23 leaves drew 0.27 mW of clock power. A BUFx2 driving one
BUFx6f gives more delay for a tenth of that, and the lighter branch needed 199 fewer
hold cells. One BUFx4f alone was cheaper still, but left the outputs at +6.2 ps flat and
the top alone at +8.7 ps, with clock-pin slew at 44 ps. The release takes late-4's
chain (commit 8b2e476).

The later capture costs hold cells on the paths from the slices' output registers into
``chip_out_*``, which now capture after the slices launch: the top's hold cells that end
on data paths went from 320 to 838 with two BUFx12f and to 659 with late-4's chain.
Sign-off reads the skew among the top's flops as 63.5 ps at context-2 and 72.7 ps at
late-4 (34.9 on outline-8), since the output registers now stand apart on purpose.

Sign-off's clock check holds registers on port paths to 5% of the period (44.4 ps) from
the top's mean arrival at every corner; two buffers keep them within 26.2 ps. The top's
worst setup path is not an output path: it is the squelch field's bound to the loop's
pins at outline-8, late-2 and context-2 (+96.4, +73.7 and +82.7 ps) and a scan input at
late-1 (+102.9 ps), and it moves with the placement.

The loop's state SRAM, flat in the top
--------------------------------------

With the outputs cleared, late-2's flat timing showed a second end under 5 ps, inside
the loop: write data bit 126 of the state SRAM, +4.41 ps at the fast corner in both
modes, against +20.65 ps in the loop alone and in the loop's sign-off. It was there on
outline-8 too (+4.41 ps, behind the outputs' -7.23).

Its short path runs from ``state_word[125]`` through input B of the majority gate
``_14336_`` into the carry-in of the full adder ``_14337_``, then an AND gate and a
hold buffer to the pin. The router's timer counts inputs of a gate that switch in the
same window as switching together (``runs/hold-eco-1.rst``). The windows of the adder's
inputs A and B at the fast corner:

.. list-table::
   :header-rows: 1

   * - input
     - loop alone (ps)
     - flat in the top (ps)
   * - A
     - 128.84 to 149.52
     - 260.27 to 299.28
   * - B
     - 149.56 to 179.31
     - 280.98 to 329.07
   * - carry-in
     - 131.75 to 455.38
     - 263.18 to 605.14

Alone, B's window opens 0.04 ps after A's closes; in the top, with the loop's clock
130 ps further from the port and derated along the trunk, they overlap, and the timer
takes the carry-in arc from +7.9 ps to -9.8 ps. A clock source latency of the same size
on the loop alone (early 145.6, late 166.4 ps) did not reproduce it: the path stayed at
+20.65 ps, and the input ports' hold fell by 15 ps instead. So the loop's own timing and
its hold ECO cannot find this path, and the fix is given to the loop's hold ECO as a
pin (``HOLD_ECO_CONTEXT``): one delay cell in front of it, every other cell locked while
it is legalized, the changed nets routed again.

.. list-table::
   :header-rows: 1

   * - trial
     - commit
     - delay cell at
     - loop setup, slow (ps)
     - flat hold, fast (ps)
   * - context-1
     - a0b1fbc with a first version of the step, not committed
     - the SRAM pin ``wd_in[126]`` (alone +21.6 to +40.1 ps on the flow's extraction)
     - +9.1 at ``wd_in[126]``, from ``diff_enable`` through ``_14336_`` and ``_14337_``
     - not run
   * - context-2
     - 9fef393
     - input B of ``_14336_``, off the setup path
     - flow's reading +18.65, as on outline-8
     - +9.13 at ``u_loop/symbol_word[2][106]`` (as the loop alone); chip outputs +9.69,
       sample inputs +25.47, pilots +28.59

The pin names come from synthesis and hold as long as the loop's netlist does; the step
stops the flow if the pin is not there (FLW-964). Whether another end sits near the edge
is for the top's flat timing to show each time, as it did here.
