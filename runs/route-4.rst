route-4: the slice and the loop routed, and their first whole sign-off runs
===========================================================================

The flow of commit ccc3e4a took both partitions through the clock tree, hold
repair, global and detailed routing, fill and GDS, with no router violation. The
sign-off command then ran whole on each (``signoff run signoff/LEVEL.toml``).

The first routing (route-1) hung the SRAMs' clock pins on shared leaves. Each SRAM
clock pin loads about as much as 50 flops, and the clock slew at the typical
corner reached 59.6 ps against the kit's 60 ps. Each SRAM now has a leaf of its
own, fed from the branch above its nearest flop, and the clock nets route on M5
and M6:

.. list-table::
   :header-rows: 1

   * - figure (afc_slice)
     - route-1
     - route-4
   * - clock slew at typical
     - 59.6 ps
     - 33.6 ps
   * - clock skew
     - n/a
     - 16.9 ps
   * - hold buffers
     - n/a
     - about 3,900 + 360

In the loop, abutting SRAMs gave M4 spacing markers at the lower SRAMs' corner pins.
A 2 um gap and a lower west pin range removed them (route-2 and route-3).

Sign-off of the slice, in its own words:

.. code-block:: text

   setup_slack_ns 0.098  hold_slack_ns 0.013  clock_skew_ns 0.017  clock_slew_ps 33.6
   placed_cells 28952  utilisation_pct 53.5  power_mw 34.3  ir_drop_pct 1.395
   drc: 0 in 258 rules; lvs, equiv, crossings, coverage: pass
   mutants: 24 of 30 caught (80% against 85%)

The drop peaks at ``u_base.u_ram``: each 64x28 SRAM draws 3.16 mW by its Liberty
internal power, and its current enters at one point of its M4 rails, which only two
M5 straps crossed. Route-5 and route-6 add M5 straps at a 1.35 um pitch over the
SRAMs. Route-6 passed a quick sign-off (placement, grid, routing, slack, clocks,
electrical) but ir, drc and lvs were not rerun on it.

The loop passed every layout check (setup +41.2 ps, hold +12.5 ps, DRC 0, LVS),
but its gate-level runs failed, so power and IR could not run. The cause was in
the RTL: a variable-offset write of the merged symbol, which the mutant netlist
simulated wrongly. It is fixed in commit 7db9f8d and the loop has not been routed
again since. The routed loop also lost ``pilot_data[32]``'s input register, which
the B stepping needs.

Utilization with the hold buffers is 53.5% in the slice and 54.4% in the loop,
against 52% and 54%. Not run: the top's tree and routing, and IR on the denser grid.
