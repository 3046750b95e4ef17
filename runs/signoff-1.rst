signoff-1: whole sign-off runs of every level
=============================================

The layouts of route-7 (flow of commit 8c62495, with the top's DRC fixes of commit
f38d0e6 and later) went through ``signoff run signoff/LEVEL.toml --record`` with the
testbench of commit 88ba995 and the RTL frozen at 07b112f. The partitions ran first, in
parallel, with four or five threads each; the top followed.

.. list-table::
   :header-rows: 1

   * - figure
     - afc_slice
     - afc_loop
     - afc_top
   * - verdict
     - every check passes
     - every check passes
     - every check passes (power, IR and levels in a second run, once the partitions had passed)
   * - setup, slow corner
     - +93.5 ps
     - +40.3 ps
     - +117.1 ps
   * - hold, fast corner
     - +11.1 ps
     - +12.2 ps
     - +11.3 ps
   * - clock skew, slew (typical)
     - 13.2 ps, 32.0 ps
     - 18.6 ps, 33.9 ps
     - 45.2 ps skew, 23.0 ps slew
   * - placed cells
     - 30,015
     - 14,024
     - 10,179
   * - utilization
     - 51.8%
     - 53.5%
     - partitions as macros
   * - power (workload, typical)
     - 16.3 mW
     - 15.7 mW
     - 86.7 mW with the partitions
   * - static drop (limit)
     - 0.782% (1.0%)
     - 0.381% (1.0%)
     - 1.909% (with each partition at its own run's power) (2.0%)
   * - DRC markers judged, LVS
     - 0, pass
     - 0, pass
     - clean (0 markers judged in 194 of 968 windows), LVS pass
   * - mutants, all and control
     - 90%, 100%
     - 96.7%, 90%
     - 90% and 90%
   * - lines and branches covered
     - 99.8%, 99.9%
     - 100%, 100%
     - 99.7%, 99.8%

The slice's and the loop's verdicts were FAIL in the first pass only because their
pending rows still stood with nothing failing under them; the rows were removed and
both partitions ran whole again (whole3) for the top's levels check.

The drop uses the feed points of ``signoff/LEVEL.sources.toml`` and the SRAM estimates
of the specification. The loop's gate-level runs pass since the testbench drives pilots
at the falling edge: at the rising edge the simulator ran the write as a blocking one,
and the routed loop, whose scan mux splits the input logic of ``in_valid``, took the old
valid with the new data. Run side by side with the synthesized netlist on the same
inputs, the first register to differ was ``in_valid`` at cycle 1277 of test=pilots. The mutant
draw at each level is a sample of 30 over all modules and 20 in control logic; the
survivors of these runs were one lane reset term of ``roll_pending``, two scheduler
conditions in the slice, the restart word and its capture and one head-busy compare in
the loop, each explained in the testbench commit.

The project's own checks ran on the same layouts:

.. code-block:: text

   SCAN SHIFT PASS: 12 chains, 3401 cycles, each pattern out after exactly its chain's length
   RESET X PASS: afc_top, controls known from core cycle 79, none unknown in 399 cycles after reset
   afc_top func slow (flat, 5 partition instances): met, setup +39.8 ps, hold +13.6 ps
   afc_top func fast (flat, 5 partition instances): MISSED, hold slack -1.47 ps
   afc_loop func slow: setup slack 462.1 ps at integ_enable$_DFF_P_/D against 300 ps met
   afc_loop func slow: setup slack 465.1 ps at diff_enable$_DFF_P_/D against 300 ps met

The flat hold miss (run flat-1) is at the loop's ``stage4_power[23]``, in the loop alone as
well as flat. The path runs from ``stage3_ii_high[23]`` through an FAx1 and an XNOR2 whose
kit tables give negative delays at the fast corner (-2.8 ps and -5.4 ps), and arrives
1.46 ps before the required time. Sign-off's own timer, which reads its own copies of
the kit's Liberty, meets every hold path of the loop by 12.2 ps or more. The cause of
the difference was not pinned down further, and no ECO was made: it stays a listed miss
of the project's check. Clock-pin slew is met at every level, mode and corner against
Liberty's limits (worst margin 206.5 ps at the loop's SRAM clock pins); the constraints
set no clock transition limit of their own, and sign-off's clock check holds clock slew
to 60 ps at the typical corner.
