route-7: every level routed to GDS, with spares, at full size
=============================================================

The flow of commits 44bab9a to f38d0e6 took the slice, the loop and then the top
through scan, spares, clock tree, hold repair, routing, fill and GDS, with the
partitions' abstracts written from their routed layouts, one corner a session.
Each layout step takes one to two minutes on four threads, so every change below
was judged on a routed layout. The figures come from sign-off runs of selected
checks (``signoff run ... --only``) on these layouts; the whole runs are in
``signoff-1.rst``.

What changed against route-4, and why:

- Spare clusters are fixed on a grid before placement (``flow/common/spares.tcl``):
  112 in the slice (28 x 4), 57 in the loop (3 x 19) and 65 along the top's channels.
  A first try left every spare flop's clock pin unconnected, because the script
  skipped pins whose type is CLOCK; sign-off's structure check caught it.
- The floorplan step removed the loop's new-path and exponent registers as dead
  logic, since A never reads them. They are now dont_touch through the floorplan, and
  the scan stitch connects them like any other flop. The structure check no longer
  finds ``pilot_data[32]`` unread.
- The partitions' cores were widened to the growth measured in route-4 (17.4% in the
  slice and 15.2% in the loop from synthesis to the routed layout, against the 12%
  assumed) plus the spares: the slice from 318.87 to 335.02 um and the loop from
  72.04 to 74.03 um. The top's die follows, 432.216 x 212.22 um.
- The top's tree builder read the partitions' insertion delay from their views and
  clocked the top's registers about 200 ps later than the partitions' clock pins,
  so the boundary paths needed no large hold repair (797 hold buffers at the top).
- The reset ports had no input delay, so their maximum delay bounded nothing; the
  top's two reset ports and one scan input now have a buffer at the pin, as the
  electrical check asks.
- The drop is now computed with feed points where the grid above lands: the top's
  M7 straps under an SoC M8 grid at 20 um a rail, and each partition's M6 straps
  under the top's M7 straps. The kit's fakeram Liberty gives every size the same
  placeholder clock energy (about 3 mW), which sign-off added to the specified
  estimates; sign-off now reads views without it (``scripts/sram_power_views.py``).

.. list-table::
   :header-rows: 1

   * - figure
     - afc_slice
     - afc_loop
     - afc_top
   * - setup, slow corner
     - +78.1 ps
     - +53.4 ps
     - +90.6 ps
   * - hold, fast corner
     - +10.3 ps
     - +11.2 ps
     - +5.9 ps
   * - clock skew / slew (typical)
     - 20.7 ps / 34.3 ps
     - 20.0 ps / 34.9 ps
     - 33.0 ps / 21.2 ps
   * - placed cells (with taps)
     - 29,962
     - 14,128
     - 10,117
   * - utilization
     - 51.66%
     - 53.65%
     - 87.97% (partitions as macros)
   * - static drop (limit)
     - 0.516% (1.0%)
     - not run
     - passes (2.0%), partitions' power not yet included
   * - DRC, LVS
     - pass, pass
     - not rerun
     - LVS pass

Setup, hold, skew and utilization are from runs q9 (slice, loop) and q11 (top);
drop, DRC and LVS from q12. The project's checks on the same layouts:

.. code-block:: text

   afc_slice: spare area 104.5 um2 without ties, 2.12% of 4939.8 um2, farthest spare of each kind 8.9 um
   afc_loop: spare area 53.2 um2 without ties, 2.35% of 2262.3 um2, farthest 14.0 um
   afc_top: spare area 60.7 um2 without ties, 4.45% of 1363.6 um2, farthest 16.0 um
   afc_top flat, with 5 partition instances: 3649 SLVT of 144527 cells, 2.52% against 28% met
   afc_top: widest channel 9.984 um against 10 um met

The loop's gate-level runs fail on its final netlist while they pass on its
synthesized one, and equivalence of the two (scan_en held at 0) is proved; the
cause is being traced. Its power and drop could not run for the same reason.
