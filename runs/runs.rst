Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with ideal clocks, before the clock tree, so hold is not
judged yet. Cells are logic cells without taps; area is standard-cell area
without SRAMs. Overflow and DRC come with global and detailed routing, which no
run has reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - synth-1
     - 69eef20
     - afc_slice (64 users)
     - synthesis
     - -51.3
     - -4068
     - not run
     - not run
     - not run
     - 25,297
     - 4,127
   * - synth-1
     - 81190c6
     - afc_loop
     - synthesis
     - -91.9
     - -2207
     - not run
     - not run
     - not run
     - 12,104
     - 1,672
   * - sizing-48
     - fc3b875
     - afc_slice (48 users)
     - synthesis
     - -13.1
     - n/a
     - not run
     - not run
     - not run
     - 21,537
     - 3,439
   * - place-1
     - c89ab73
     - afc_slice (56 users)
     - placement
     - +52.0
     - 0
     - not run
     - not run
     - not run
     - 25,849
     - 5,001
   * - place-1
     - c89ab73
     - afc_loop
     - placement
     - +53.9
     - 0
     - not run
     - not run
     - not run
     - 12,902
     - n/a
   * - place-1
     - c89ab73
     - afc_top
     - placement
     - -18.3
     - -18.3
     - not run
     - not run
     - not run
     - 7,402
     - n/a
   * - place-2
     - ceecdc5
     - afc_slice (48 users)
     - placement
     - +67.9
     - 0
     - not run
     - not run
     - not run
     - 24,507
     - n/a
   * - place-2
     - ceecdc5
     - afc_loop
     - placement
     - +59.2
     - 0
     - not run
     - not run
     - not run
     - 12,244
     - n/a
   * - place-2
     - ceecdc5
     - afc_top
     - placement
     - +78.8
     - 0
     - not run
     - not run
     - not run
     - 6,394
     - n/a

The records: ``sizing.rst`` (synth-1, sizing-48 and the choice of USERS),
``place-1.rst`` and ``place-2.rst``.
