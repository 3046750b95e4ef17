release-1: release runs of steppings A and B from one make signoff
===================================================================

``make signoff SIGNOFF_ARGS=--release`` ran once on a fresh clone of commit 35d3cc1
with an empty ``build/``, on 15 cores, in 148 minutes (12:11 to 14:40 UTC on
2026-12-26). It rebuilt every level of A to GDS, cut B's loop from A's final loop with
the ECO script, merged B's top, checked the committed feed points against the layouts,
ran the sign-off command with the release bars on all five configurations, and then
the project's checks, the GDS XOR and B's equivalence proof. Every step passed, and
``make`` ended with ``signoff: every step passed`` (exit 0). The pending list was
empty, so nothing stood open.

.. code-block:: text

   SIGNOFF PASS afc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS afc_loop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS afc_loop_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS afc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS afc_top_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff-scripts: every check passed
   SCAN SHIFT PASS: 12 chains, 3401 cycles, each pattern out after exactly its chain's length
   gds-xor: PASS, differences only on M1 and above      (afc_loop and afc_top)
   Verdict: EQUIVALENT (exit 0)                         (B's final loop against B's RTL)
   signoff: every step passed

Each report says ``"release": true``. Against run signoff-2, the ``record`` check now
runs (it compared 15 or 16 main figures of each level with ``runs/signoff.csv``, every
one within its 2%). The final DEFs of every level of A and of B's loop equal
signoff-2's line for line (comment lines aside), although the top was synthesized and
laid out again under the constraint text of commit 7e22621, and the main figures equal
signoff-2's to the digits that its tables give (bench times aside), so the tables of
``signoff-2.rst`` hold for this run too.

Each check's status and items passed, as the five ``report.json`` files give them:

.. code-block:: text

   check        afc_slice   afc_loop    afc_top     afc_loop_b  afc_top_b
   lock         pass 2/2    pass 2/2    pass 2/2    pass 1/1    pass 1/1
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

Not applicable, and why:

- ``frozen`` at A's levels and at B's top: A has no start to compare with, and B's top
  is A's top layout with B's loop merged into its GDS, so a start would equal the final
  layout, which sign-off refuses. B's loop has its frozen table (7 of 7 kept items
  with 0 changes; 0 cells added, moved, resized or removed; 32 nets rerouted).
- ``antenna``: the kit has no antenna rules that sign-off applies.
- ``rebuilt``: the repository commits no views to compare with rebuilt ones.
- ``levels`` at the partitions: they hold no hardened block. At both tops it passed
  (each partition's report says PASS).
- ``faults``: the configurations declare no project-specific faults; the project's own
  checks are each seen to fail on bad inputs in their self-tests (``doc/checks.rst``).

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - afc_slice
     - afc_loop
     - afc_top
     - afc_loop_b
     - afc_top_b
   * - setup, worst of modes and corners
     - +93.5 ps
     - +53.2 ps
     - +31.4 ps
     - +31.5 ps
     - +31.4 ps
   * - hold, worst
     - +11.1 ps
     - +12.1 ps
     - +4.3 ps
     - +12.2 ps
     - +4.3 ps
   * - static drop, worst rail
     - 0.782%
     - 0.381%
     - 1.907%
     - 0.381%
     - 1.907%
   * - DRC markers judged
     - 0 (36 of 170 windows)
     - 0 (36 of 168)
     - 0 (194 of 968)
     - 0 (36 of 168)
     - 0 (194 of 968)
   * - mutants, all and control
     - 93.3%, 100%
     - 96.7%, 95.0%
     - 100%, 100%
     - 96.7%, 95.0%
     - 100%, 100%
   * - lines, branches covered
     - 99.8%, 99.9%
     - 100%, 100%
     - 99.9%, 99.9%
     - 100%, 100%
     - 99.9%, 99.9%
   * - power (workload, typical)
     - 16.3 mW
     - 15.7 mW
     - 86.8 mW with the partitions
     - 15.7 mW
     - 86.8 mW with the partitions
   * - bench time in sign-off
     - 37.9 s
     - 41.4 s
     - 38.9 s
     - 45.7 s
     - 50.8 s

Sign-off's DRC runs the deck on a sample of 10 um windows: 36 at a partition and a
fifth of the windows at the top. The release applies the same sample. Windows outside
it are not checked by this run; see the DRC review below.

Project checks
--------------

Every check of ``make signoff-scripts`` passed on this run's layouts: SLVT share, utilization
(slice 51.8%, loop 53.6%), channels, spares, clock-pin slew, flat timing in both modes
at three corners (worst hold slice +10.9, loop +8.4, top flat +8.3 ps; worst setup top
flat +26.9 ps) and the B-enable slack; the scan shift through every chain of each
level, and the four-state reset at every level.

Commit 565c3b1, after this run's checkout, adds ``make flat-timing-b`` to the end of
``make signoff``. It was run on this run's layouts (with that commit's scripts) and
met in both modes at three corners: B's loop alone worst setup +31.3 ps (slow, at
``integ_enable``) and hold +8.2 ps (fast); the top flat with B's loop worst setup
+26.9 ps and hold +8.2 ps. So B's flat timing has run, but not inside this
``make signoff``.

Hand-off views
--------------

``make handoff`` and ``make handoff STEPPING=b`` wrote both view sets from this run's
layouts, and ``make handoff-check`` (each stepping) loaded each set into fresh timing
sessions, the block's views and its netlist with SPEF, in both modes at three
corners: every session met. The least hold is +0.80 ps at ``smp_pin_data[2]`` (fast)
under the hand-off SDC's plain numbers, as in signoff-2.

DRC review draws
----------------

After the release, ``signoff run CONFIG --only drc --seed N --out build/review/...``
drew other windows of the same layouts (run on release-1's clone, with commit 565c3b1's
files, which change no layout input). Each draw judges as many windows as the release
run, and draws may overlap, so the windows covered in all are not counted here.

.. list-table::
   :header-rows: 1

   * - level
     - draws (seeds)
     - windows a draw
     - markers judged
   * - afc_slice
     - 2, 3, 4
     - 36 of 170
     - 0 in each
   * - afc_loop
     - 2, 3, 4
     - 36 of 168
     - 0 in each
   * - afc_loop_b
     - 2, 3, 4, 5
     - 36 of 168
     - 0 in each
   * - afc_top
     - 2, 3, 4
     - 194 of 968
     - 0 in each

``afc_top_b`` was not drawn again: its GDS differs from ``afc_top``'s only inside the
loop's cell (GDS XOR), and that cell is drawn at its own level as ``afc_loop_b``.
Whether any draw holds the windows of B's rerouted nets was not looked at; the ECO
script's router check on those nets reported no violation.
