release-2: release 1.1 of steppings A and B from one make signoff
==================================================================

``make signoff SIGNOFF_ARGS=--release`` ran once on a fresh clone of commit 17c38d0
with an empty ``build/``, on 15 cores, in 160 minutes (23:04 on 2026-12-26 to 01:45 UTC on
2026-12-27). It rebuilt every level of A to GDS from the same RTL as release 1.0, cut
B's loop from A's final loop with the same ECO script, merged B's top, checked the
committed feed points against the layouts, ran the sign-off command with the release
bars on all five configurations, and then the project's checks, the GDS XOR, B's
equivalence proof and B's flat timing. Every step passed, and ``make`` ended with ``signoff: every step passed``
(exit 0). The pending list was empty, so nothing stood open, and every report says
``"release": true``.

.. code-block:: text

   SIGNOFF PASS afc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS afc_loop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS afc_loop_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS afc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS afc_top_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff-scripts: every check passed
   hold-cells block: 2371 hold cells against 5000, 267 of them on scan paths against 1000: met
   SCAN SHIFT PASS: 12 chains, 3401 cycles, each pattern out after exactly its chain's length
   gds-xor: PASS, differences only on M1 and above      (afc_loop and afc_top)
   Verdict: EQUIVALENT (exit 0)                         (B's final loop against B's RTL)
   signoff: every step passed

The sign-off record (``runs/signoff.csv``) was renewed before the release, from runs of
placement, routing, slack, electrical and clocks with ``--record`` on the layouts of
trial hold-10 (commit fbff827), since a release compares its figures with the record
and may not write it. The release's final DEFs equal hold-10's line for line (comment
lines aside) at all three levels, and the record check of every configuration passed.

Each check's status and items passed, as the five ``report.json`` files give them:

.. code-block:: text

   check        afc_slice   afc_loop    afc_top     afc_loop_b  afc_top_b   
   lock         pass 3/3    pass 3/3    pass 3/3    pass 2/2    pass 2/2    
   design       pass 14/14  pass 14/14  pass 14/14  pass 14/14  pass 14/14  
   bench        pass 15/15  pass 15/15  pass 16/16  pass 15/15  pass 16/16  
   coverage     pass 4/4    pass 3/3    pass 4/4    pass 3/3    pass 4/4    
   mutants      pass 2/2    pass 2/2    pass 2/2    pass 2/2    pass 2/2    
   gatesim      pass 24/24  pass 24/24  pass 24/24  pass 24/24  pass 24/24  
   size         pass 2/2    pass 2/2    pass 2/2    pass 2/2    pass 2/2    
   equiv        pass 6/6    pass 6/6    pass 6/6    pass 6/6    pass 6/6    
   rtl          pass 6/6    pass 7/7    pass 6/6    pass 7/7    pass 6/6    
   structure    pass 7/7    pass 7/7    pass 7/7    pass 6/6    pass 7/7    
   crossings    pass 2/2    pass 2/2    pass 9/9    pass 2/2    pass 9/9    
   frozen       n/a         n/a         n/a         pass 7/7    n/a         
   placement    pass 4/4    pass 4/4    pass 4/4    pass 4/4    pass 4/4    
   macros       pass 11/11  pass 7/7    pass 11/11  pass 7/7    pass 11/11  
   grid         pass 7/7    pass 7/7    pass 7/7    pass 7/7    pass 7/7    
   routing      pass 6/6    pass 6/6    pass 6/6    pass 6/6    pass 6/6    
   antenna      n/a         n/a         n/a         n/a         n/a         
   power        pass 3/3    pass 3/3    pass 4/4    pass 3/3    pass 4/4    
   ir           pass 2/2    pass 2/2    pass 2/2    pass 2/2    pass 2/2    
   drc          pass 3/3    pass 3/3    pass 3/3    pass 3/3    pass 3/3    
   lvs          pass 7/7    pass 7/7    pass 7/7    pass 7/7    pass 7/7    
   corners      pass 11/11  pass 11/11  pass 11/11  pass 11/11  pass 11/11  
   parasitics   pass 3/3    pass 3/3    pass 3/3    pass 3/3    pass 3/3    
   slack        pass 36/36  pass 36/36  pass 36/36  pass 36/36  pass 36/36  
   clocks       pass 10/10  pass 10/10  pass 16/16  pass 10/10  pass 16/16  
   electrical   pass 13/13  pass 13/13  pass 13/13  pass 13/13  pass 13/13  
   sdc          pass 20/20  pass 20/20  pass 21/21  pass 20/20  pass 21/21  
   constrained  pass 19/19  pass 19/19  pass 19/19  pass 19/19  pass 19/19  
   exceptions   pass 3/3    pass 3/3    pass 3/3    pass 3/3    pass 3/3    
   rebuilt      n/a         n/a         n/a         n/a         n/a         
   levels       n/a         n/a         pass 2/2    n/a         pass 2/2    
   goals        pass 1/1    pass 1/1    pass 2/2    pass 4/4    pass 2/2    
   faults       n/a         n/a         n/a         n/a         n/a         
   record       pass 15/15  pass 15/15  pass 16/16  pass 15/15  pass 16/16  

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (release-1)
     - release 1.1 (release-2)
   * - hold cells, block (at scan inputs)
     - 20,677 (16,063)
     - 2,371 (267)
   * - hold cells, slice / loop / top
     - 4,311 / 1,194 / 2,239
     - 391 / 220 / 587
   * - placed cells, slice / loop / top, block
     - 30,015 / 14,020 / 10,227, 144,307
     - 25,979 / 13,035 / 8,589, 125,540
   * - cell area, slice / loop / top (um2)
     - 4,957.4 / 2,252.2 / 1,360.5
     - 4,647.2 / 2,171.2 / 1,206.9
   * - utilization, slice / loop
     - 51.8% / 53.6%
     - 49.8% / 53.0%
   * - die area, slice / loop / top (um2)
     - 15,880.5 / 15,088.9 / 91,724.9
     - unchanged
   * - power, slice / loop / B loop (mW)
     - 16.273 / 15.700 / 15.701
     - 16.258 / 15.705 / 15.707
   * - power, block: the top with its partitions at their own runs' power (mW), A / B
     - 86.834 / 86.836
     - 86.544 / 86.546
   * - clock power, slice / loop / top (mW)
     - 3.958 / 1.701 / 2.672
     - 3.963 / 1.704 / 2.488
   * - setup, slice / loop / top; B loop / B top (ps)
     - +93.5 / +53.2 / +31.4; +31.5 / +31.4
     - +90.2 / +29.8 / +60.2; +29.8 / +85.4
   * - hold, slice / loop / top; B loop / B top (ps)
     - +11.1 / +12.1 / +4.3; +12.2 / +4.3
     - +8.2 / +9.3 / +9.8; +9.3 / +9.8
   * - static drop, slice / loop / top
     - 0.782% / 0.381% / 1.907%
     - 0.784% / 0.381% / 1.906%
   * - clock skew and slew, slice / loop / top (ps)
     - 13.2, 32.0 / 18.3, 34.3 / 23.5, 20.9
     - 13.8, 31.9 / 18.4, 34.0 / 40.3, 21.4
   * - SLVT share, slice / loop / top alone / top flat
     - 0.64% / 6.78% / 12.14% / 2.05%
     - 0.65% / 6.87% / 14.11% / 2.21%

Hold cells by where their chains end (``make check-hold-cells`` in the same run):

.. code-block:: text

   hold-cells afc_slice: 391 hold cells; scan 59, data 193, sram 72, port 0, other 67, mixed 0; 117 feed another hold cell
   hold-cells afc_loop: 220 hold cells; scan 15, data 97, sram 101, port 0, other 7, mixed 0; 11 feed another hold cell
   hold-cells afc_top: 587 hold cells; scan 16, data 356, sram 0, port 100, other 115, mixed 0; 269 feed another hold cell
   hold-cells block: 2371 hold cells against 5000, 267 of them on scan paths against 1000: met

Project checks in the same run
------------------------------

All passed: SLVT share (above), utilization (49.77% and 53.03% against 52% and 54%),
channels (9.984 um at most), spares, hold cells, clock-pin slew at every mode and corner,
flat timing, the slack of B's two enables (467.9 ps at ``diff_enable`` and 473.8 ps at
``integ_enable`` against 300 ps), scan shift through all 12 chains, the four-state reset
of every level, the GDS XOR of A and B (differences only on M2 to M6 and V1 to V5 in the
loop's cell, 0 placements differ), B's equivalence and B's flat timing.

Flat timing, worst over both modes (ps):

.. code-block:: text

   level        setup (slow)  hold fast  hold typical  hold slow
   afc_slice       +88.4         +8.8       +15.5        +26.2
   afc_loop        +24.7         +9.0       +16.0        +25.7
   afc_top flat    +24.7         +8.8        +7.5        +11.8
   B loop          +24.8         +9.1       +16.0        +25.7
   B top flat      +24.8         +8.8       +14.3        +10.8

B's ECO used 18 spare gates in clusters 25, 14, 13, 7 and 10, rerouted 32 nets and
changed no cell's place, size or presence; the router's own check reports the same 3
spacing violations between pilot pins and VSS at the loop's south edge as in A's
routed loop, and sign-off's routing, DRC and LVS checks pass.

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` for A and for B ran on release-2's layouts
and sign-off extraction after the release: every view of both steppings loaded and met
timing in all 12 sessions each (netlist and block view, two modes, three corners), and
the GDS checks passed. The least hold at the top's ports is +5.62 ps at
``ring_in_data[23]`` at the fast corner, A and B (release 1.0: +0.80 ps at
``smp_pin_data[2]``). The clock insertion that the hand-off SDC counts from is given in
``doc/integration.rst``; ``core_clk``'s late mean at the top's flops is 441.0 ps at the
slow corner (390.9 ps in release 1.0).

Not done
--------

- Review draws of other DRC windows (``--seed``) were not made on release 1.1's
  layouts; the release judged its own sample of windows (36 at a partition, 194 of 968
  at the top) and found 0 markers.
- The insertion and skew of the top's tree grew (README, section Open); the tree
  builder's log was read, the cause not traced further.
