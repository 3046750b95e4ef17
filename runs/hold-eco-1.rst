hold-eco-1: the flat hold miss in the loop, and the hold ECO stage
===================================================================

Run flat-1 found hold at -1.46 ps in the loop at the fast corner, functional mode, at
``stage4_power[23]``, while sign-off's timer gave the loop +12.2 ps (signoff-1). We
reported the same path in both timers on the same inputs and found the term that
differs, then fixed the path in the layout.

Same path, two timers
---------------------

Both sessions read the same 18 Liberty files (FF, LVT, SLVT and RVT, and the SRAM views
without placeholder power), the extraction of signoff-1 (``parasitics/FF.spef``, one
extraction for every corner), ``constraints/afc_loop_func.sdc`` with the fast role, the
5% derates on cells and nets, 8 ps hold uncertainty and propagated clocks. Sign-off's
timer read the routed database, ours the routed netlist of the same layout. The path
starts at ``stage3_ii_high[23]`` and ends at ``stage4_power[23]/D``:

.. list-table::
   :header-rows: 1

   * - point (ps)
     - sign-off's timer
     - router's timer
     - router's timer, joint inputs off
   * - launch clock at CLK
     - 81.48
     - 81.53
     - 81.53
   * - CLK to QN (SDFHx1)
     - 37.22
     - 37.21
     - 37.21
   * - wire to FAx1 A
     - 0.94
     - 0.94
     - 0.94
   * - FAx1 A fall to SN rise
     - **16.20**
     - **-3.78**
     - 16.20
   * - wire to XNOR2 A
     - 0.12
     - 0.12
     - 0.12
   * - XNOR2 A rise to Y fall
     - **3.74**
     - **-5.53**
     - 3.21
   * - data arrival
     - 139.74
     - 110.53
     - 139.25
   * - capture clock at CLK
     - 101.04
     - 101.08
     - 101.08
   * - uncertainty, reconvergence pessimism
     - +8.00, -3.89
     - +8.00, -3.87
     - +8.00, -3.87
   * - library hold time
     - 6.55
     - 6.79
     - 6.55
   * - slack
     - +28.03
     - -1.46
     - +27.49

The clock paths agree to 0.1 ps, and so do the wires, the views, the derates and the
pessimism removal. The two gate arcs differ by 20.0 and 9.3 ps. The Liberty tables give
13 to 16 ps for the FAx1 arc at this slew and load, and no arc of the cell has a negative
entry. The router's timer counts the inputs of a gate that switch in the same window as
switching together (its delay report prints "Inputs that switch together: delay -20.66"
for the FAx1 arc), which speeds up an early edge. With that model off, it gives +12.24 ps
as the loop's worst hold, against sign-off's +12.22 ps. So the flat check reads the right
views, parasitics and derates, and the gap is the model of simultaneous switching.

The model is the more pessimistic reading of an early edge, and we did not trace the
arrival windows of the adder's B and CI inputs by hand. We keep the model in the flat
check and fix the path, rather than the check.

Why routing left it short
-------------------------

The flow repairs hold under one set of constraints with ``scan_en`` free, for both
modes at once. Under those constraints the router's timer applies no joint switching on
this path (+16.3 ps on the FAx1 arc, worst hold +12.65 ps on the routed loop), and with
``scan_en`` held at 0, as in each mode's own constraints, it does (-3.7 ps, worst
-0.95 ps on the flow's own extraction). Repair before routing therefore never saw the
miss.

The fix
-------

Routing now ends with a hold ECO stage (``flow/common/hold_eco.tcl``), run once for each
mode under that mode's constraints. It extracts the routed layout, pads every end under
5 ps with delay cells or sizing on the data side, routes the changed nets again, puts the
fillers back and proves the clock nets unchanged. Its database then stands for the
routed one, so everything after routing (fill, final report, GDS, abstracts, the top)
follows from it. The 5 ps cover the spread between the flow's extraction and
sign-off's (0.5 ps on this path) and the 4 to 6 ps that a block loses flat.

The stage's first trial ran on copies of the route-7 databases (flow of commit e4460ed):

.. list-table::
   :header-rows: 1

   * - level, mode
     - worst hold before
     - after
     - cells added, resized
   * - afc_loop, func
     - -0.95 ps
     - +13.39 ps
     - 6, 0
   * - afc_loop, shift
     - +13.41 ps
     - unchanged
     - none
   * - afc_slice, func and shift
     - +13.09 ps
     - unchanged
     - none
   * - afc_top, func
     - +0.36 ps (output ports ``chip_data``)
     - +5.38 ps
     - 215, 88
   * - afc_top, shift
     - +5.58 ps
     - unchanged
     - none

The router left the same markers as before the stage on the loop (3) and the top (36);
sign-off's DRC judged both layouts clean in signoff-1. The figures of the rebuilt
layouts, signed off, are in the runs table.
