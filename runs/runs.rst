Runs
====

One row for each run that decided something. Setup slack is at the slow corner
(SS, 0.63 V, 100 C), with ideal clocks up to placement and propagated clocks after
the tree; hold is at the fast corner. Cells are logic cells without taps (after the
tree they include clock and hold buffers); area is standard-cell area without
SRAMs. Routed figures up to route-4 are the flow's own; later ones are sign-off's. Where
a row covers three levels, its figures are given as slice / loop / top.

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
   * - route-1
     - ccc3e4a (flow before commit)
     - afc_slice
     - GDS
     - +79.4
     - 0
     - +10.3
     - 10 edges over by 1
     - 0
     - 29,265
     - 4,860
   * - route-4
     - ccc3e4a
     - afc_slice
     - GDS, whole sign-off
     - +97.8
     - 0
     - +12.9
     - 1 edge, free tracks left
     - 0
     - 28,952
     - 4,830
   * - route-4
     - ccc3e4a
     - afc_loop
     - GDS, whole sign-off
     - +41.2
     - 0
     - +12.5
     - 2 edges, free tracks left
     - 0
     - 13,413
     - 2,163
   * - route-6
     - ccc3e4a
     - afc_slice
     - GDS, quick sign-off
     - +97.3
     - 0
     - +9.3
     - 1 edge, free tracks left
     - 0
     - 28,918
     - 4,828
   * - route-7
     - f38d0e6
     - every level, with spares
     - GDS, sign-off of selected checks
     - +78.1 / +53.4 / +90.6
     - 0
     - +10.3 / +11.2 / +5.9
     - none
     - 0
     - 29,962 / 14,128 / 10,117 (with taps)
     - 4,940 / 2,262 / 1,328
   * - signoff-1
     - 88ba995
     - afc_slice
     - whole sign-off, every check passes
     - +93.5
     - 0
     - +11.1
     - none
     - 0
     - 30,015 (with taps)
     - 4,957
   * - signoff-1
     - 88ba995
     - afc_loop
     - whole sign-off, SIGNOFF PASS
     - +40.3
     - 0
     - +12.2
     - none
     - 0
     - 14,024 (with taps)
     - 2,245
   * - signoff-1
     - 88ba995
     - afc_top
     - whole sign-off
     - +117.1 ps
     - 0
     - +11.3 ps
     - none
     - 0
     - 10,179
     - 1,330
   * - flat-1
     - 88ba995
     - afc_top flat with partitions
     - project's flat timing, 2 modes x 3 corners
     - +39.8
     - 0
     - -1.5 (loop, fast)
     - n/a
     - n/a
     - n/a
     - n/a
   * - hold-eco-1
     - e4460ed
     - slice / loop / top, route-7 copies
     - hold ECO stage after routing (trial)
     - n/a
     - n/a
     - +13.09 / +13.39 / +5.38 (flow's extraction, was +13.09 / -0.95 / +0.36)
     - n/a
     - unchanged
     - 0 / +6 / +215 cells
     - n/a
   * - signoff-2
     - 5b2ade2
     - afc_slice
     - make signoff from a clean checkout, SIGNOFF PASS
     - +93.5
     - 0
     - +11.1
     - none
     - 0
     - 30,015 (with taps)
     - 4,957
   * - signoff-2
     - 5b2ade2
     - afc_loop
     - make signoff from a clean checkout, SIGNOFF PASS
     - +53.2
     - 0
     - +12.1
     - none
     - 0
     - 14,020 (with taps)
     - 2,252
   * - signoff-2
     - 5b2ade2
     - afc_top
     - make signoff from a clean checkout, SIGNOFF PASS
     - +31.4
     - 0
     - +4.3
     - none
     - 0
     - 10,227
     - 1,361
   * - signoff-2
     - 5b2ade2
     - afc_loop_b
     - B's ECO and make signoff, SIGNOFF PASS
     - +31.5
     - 0
     - +12.2
     - none
     - 0
     - 14,020 (0 added, moved or resized)
     - 2,252
   * - signoff-2
     - 5b2ade2
     - afc_top_b
     - sign-off, FAIL (setup -122.7 ps on the squelch wires)
     - -122.7
     - -247.6
     - n/a
     - none
     - n/a
     - 10,227
     - 1,361
   * - signoff-2b
     - 7e22621
     - afc_top_b
     - sign-off over signoff-2's layouts, SIGNOFF PASS
     - +31.4
     - 0
     - +4.3
     - none
     - 0
     - 10,227
     - 1,361
   * - signoff-2
     - 5b2ade2
     - afc_top flat with partitions
     - project's flat timing, 2 modes x 3 corners
     - +26.9
     - 0
     - +8.3 (loop alone +8.4)
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-1
     - 35d3cc1
     - afc_slice
     - make signoff --release from a clean checkout, SIGNOFF PASS
     - +93.5
     - 0
     - +11.1
     - none
     - 0
     - 30,015 (with taps)
     - 4,957
   * - release-1
     - 35d3cc1
     - afc_loop
     - make signoff --release from a clean checkout, SIGNOFF PASS
     - +53.2
     - 0
     - +12.1
     - none
     - 0
     - 14,020 (with taps)
     - 2,252
   * - release-1
     - 35d3cc1
     - afc_loop_b
     - make signoff --release from a clean checkout, SIGNOFF PASS
     - +31.5
     - 0
     - +12.2
     - none
     - 0
     - 14,020 (0 added, moved or resized)
     - 2,252
   * - release-1
     - 35d3cc1
     - afc_top
     - make signoff --release from a clean checkout, SIGNOFF PASS
     - +31.4
     - 0
     - +4.3
     - none
     - 0
     - 10,227
     - 1,361
   * - release-1
     - 35d3cc1
     - afc_top_b
     - make signoff --release from a clean checkout, SIGNOFF PASS
     - +31.4
     - 0
     - +4.3
     - none
     - 0
     - 10,227
     - 1,361
   * - release-1
     - 565c3b1
     - afc_loop_b and afc_top flat with B's loop
     - project's flat timing of B on release-1's layouts, 2 modes x 3 corners
     - +26.9 (loop alone +31.3)
     - 0
     - +8.2
     - n/a
     - n/a
     - n/a
     - n/a
   * - hold-1
     - working tree on 034461d (see hold-cells-1.rst)
     - afc_slice / afc_loop / afc_top
     - routed from release-1's placements; sign-off slack, electrical and equivalence at the partitions
     - +100.9 / +32.4 / n/a
     - 0
     - +5.7 / +8.5 / n/a
     - none
     - 0
     - hold cells 462 / 418 / 1,682
     - n/a
   * - hold-2
     - working tree, hold-1 with repair of missed ends only and the ECO at 10 ps
     - afc_slice / afc_loop / afc_top
     - routed; sign-off slack, electrical, power and IR at the partitions
     - +98.4 / +31.3 / n/a
     - 0
     - +7.1 / +9.7 / n/a
     - none
     - 0
     - hold cells 400 / 204 / 802
     - n/a
   * - hold-6
     - working tree, slice core 322.380 um
     - afc_slice / afc_loop
     - routed; sign-off slack, electrical, equivalence, power at both
     - +62.8 / +30.6
     - 0
     - +9.2 / +9.6
     - none
     - 0
     - hold cells 358 / 222 / 508
     - n/a
   * - hold-10
     - fbff827
     - afc_slice / afc_loop / afc_top (and B)
     - routed; sign-off placement, routing, slack, electrical and clocks at all five configurations, recorded
     - +90.2 / +29.8 / +60.2 (B +29.8 / +85.4)
     - 0
     - +8.2 / +9.3 / +9.8
     - none
     - 0
     - 25,979 / 13,035 / 8,589; hold cells 391 / 220 / 587
     - 4,647 / 2,171 / 1,207
   * - release-2
     - 17c38d0
     - afc_slice
     - make signoff --release from a clean checkout, SIGNOFF PASS (release 1.1)
     - +90.2
     - 0
     - +8.2
     - none
     - 0
     - 25,979
     - 4,647
   * - release-2
     - 17c38d0
     - afc_loop
     - make signoff --release from a clean checkout, SIGNOFF PASS (release 1.1)
     - +29.8
     - 0
     - +9.3
     - none
     - 0
     - 13,035
     - 2,171
   * - release-2
     - 17c38d0
     - afc_loop_b
     - make signoff --release from a clean checkout, SIGNOFF PASS (release 1.1)
     - +29.8
     - 0
     - +9.3
     - none
     - 0
     - 13,035 (0 added, moved or resized)
     - 2,171
   * - release-2
     - 17c38d0
     - afc_top
     - make signoff --release from a clean checkout, SIGNOFF PASS (release 1.1)
     - +60.2
     - 0
     - +9.8
     - none
     - 0
     - 8,589
     - 1,207
   * - release-2
     - 17c38d0
     - afc_top_b
     - make signoff --release from a clean checkout, SIGNOFF PASS (release 1.1)
     - +85.4
     - 0
     - +9.8
     - none
     - 0
     - 8,589
     - 1,207
   * - release-2
     - 17c38d0
     - afc_loop_b and afc_top flat with B's loop
     - project's flat timing of B in the same run, 2 modes x 3 corners
     - +24.8 (loop alone +24.8)
     - 0
     - +8.8
     - n/a
     - n/a
     - n/a
     - n/a
   * - outline-1
     - f11f11a
     - afc_slice / afc_loop / afc_top
     - narrowed outline on 1.1's flow; routed; sign-off slack, power and clocks
     - +51.5 / +25.8 / +83.6
     - 0
     - +9.3 / +9.7 / +5.1
     - none
     - router 5 / 1 / 36
     - n/a
     - n/a
   * - outline-3
     - f11f11a
     - afc_slice
     - tree skew bound 15 ps; routed; sign-off slack, power and clocks
     - +73.9
     - 0
     - +2.3
     - none
     - router 5
     - n/a
     - n/a
   * - outline-4
     - 8879eda
     - afc_slice / afc_loop / afc_top (and B's loop)
     - south pins clear of the straps; routed; sign-off slack, power and clocks; hand-off
     - +56.0 / +33.1 / +86.7
     - 0
     - +9.3 / +9.1 / +7.8
     - none
     - router 0 / 0 / 0
     - n/a
     - n/a
   * - outline-6
     - d8c4210
     - afc_top
     - clock trunk and hold ECO at 15 ps; routed; sign-off slack, power and clocks; hand-off
     - +77.2
     - 0
     - +13.3
     - none
     - router 0
     - n/a
     - n/a
   * - outline-8
     - 436f68b
     - afc_slice / afc_loop / afc_top (and B)
     - clean build; full sign-off runs of the partitions and B's loop, placement to clocks, power, drop and levels at both tops, recorded
     - +56.0 / +33.1 / +96.4 (B +33.0 / +114.3)
     - 0
     - +9.3 / +9.1 / +12.2
     - none
     - 0
     - 26,181 / 13,085 / 8,585; hold cells 348 / 286 / 699
     - 4,652 / 2,174 / 1,203
   * - release-3
     - 0afab0a
     - afc_slice
     - make signoff --release from a clean checkout, SIGNOFF PASS; the run was cut later by a full disk
     - +56.0
     - 0
     - +9.3
     - none
     - 0
     - 26,181
     - 4,652
   * - release-3
     - 0afab0a
     - afc_loop
     - as above, SIGNOFF PASS
     - +33.1
     - 0
     - +9.1
     - none
     - 0
     - 13,085
     - 2,174
   * - flat-8
     - 0afab0a
     - afc_slice / afc_loop / afc_top flat
     - project's flat timing on outline-8's layouts, 2 modes x 3 corners
     - +55.9 / +24.1 / +24.1
     - 0
     - +9.3 / +9.1 / -7.2 (chip outputs, fast)
     - n/a
     - n/a
     - n/a
     - n/a
   * - late-1
     - a0b1fbc (one buffer)
     - afc_top (outline-8's partitions)
     - routed; sign-off slack and clocks; flat timing fast
     - +102.9
     - 0
     - +13.6 alone; flat -0.53 (``chip_valid[2]``)
     - none
     - 0
     - n/a
     - n/a
   * - late-2
     - a0b1fbc
     - afc_top (outline-8's partitions)
     - routed; sign-off slack and clocks; flat timing, 3 corners
     - +73.7
     - 0
     - +13.0 alone; flat +4.41 (loop's state SRAM), chip outputs over +9.27
     - none
     - 0
     - n/a
     - n/a
   * - context-1
     - a0b1fbc and a first context step
     - afc_loop
     - routed; sign-off slack
     - +9.1 (``wd_in[126]``)
     - 0
     - +9.1
     - none
     - 0
     - n/a
     - n/a
   * - context-2
     - 9fef393
     - afc_loop / afc_top (slice of outline-8)
     - routed; sign-off slack and clocks; flat timing, 3 corners
     - +33.1 / +82.7
     - 0
     - flat top +9.13 (loop), chip outputs +9.69
     - none
     - 0
     - n/a
     - n/a
   * - late-3
     - 9fef393 (one BUFx4f)
     - afc_top (context-2's partitions)
     - routed; sign-off slack, clocks and power; flat timing fast
     - +71.5
     - 0
     - +8.7 alone; flat +6.22 (``chip_valid[15]``)
     - none
     - 0
     - n/a
     - n/a
   * - late-4
     - 9fef393 (8b2e476's chain)
     - afc_top (context-2's partitions)
     - routed; sign-off slack, clocks and power; flat timing fast and typical
     - +90.1
     - 0
     - +13.9 alone; flat +9.13 (loop), chip outputs +14.98
     - none
     - 0
     - n/a
     - n/a
   * - release-4
     - 3ec0753
     - afc_slice
     - make signoff --release from a clean checkout, SIGNOFF PASS, every step passed
     - +56.0
     - 0
     - +9.3
     - none
     - 0
     - 26,181
     - 4,652
   * - release-4
     - 3ec0753
     - afc_loop
     - as above, SIGNOFF PASS
     - +33.1
     - 0
     - +9.1
     - none
     - 0
     - 13,087
     - 2,174
   * - release-4
     - 3ec0753
     - afc_top
     - as above, SIGNOFF PASS
     - +90.1
     - 0
     - +13.9
     - none
     - 0
     - 8,730
     - 1,220
   * - release-4
     - 3ec0753
     - afc_loop_b / afc_top_b
     - as above, SIGNOFF PASS at both
     - +33.0 / +90.3
     - 0
     - +9.1 / +13.9
     - none
     - 0
     - 13,087 / 8,730
     - 2,174 / 1,220
   * - release-4
     - 3ec0753
     - afc_slice / afc_loop / afc_top flat
     - project's flat timing in the same run, 2 modes x 3 corners (B alike)
     - +55.9 / +24.1 / +24.1
     - 0
     - +9.3 / +9.1 / +9.1
     - n/a
     - n/a
     - n/a
     - n/a
   * - roll-1
     - 39a4a11
     - afc_slice
     - synthesis, the mended roll unit (six entries)
     - n/a
     - n/a
     - not run
     - not run
     - not run
     - 22,535
     - 3,630 (synthesis's 6,614.6 less 2,984.5 of SRAMs)
   * - signoff-3
     - 6721eea
     - afc_slice / afc_loop / afc_top
     - make signoff from a clean checkout, SIGNOFF PASS at all five configurations
     - +51.2 / +33.1 / +100.9
     - 0
     - +8.9 / +9.1 / +13.8
     - none
     - 0
     - 26,053 / 13,087 / 8,631
     - 4,655 / 2,174 / 1,207
   * - signoff-3
     - 6721eea
     - afc_loop_b / afc_top_b
     - as above, SIGNOFF PASS at both
     - +33.0 / +126.8
     - 0
     - +9.1 / +13.8
     - none
     - 0
     - 13,087 / 8,631
     - 2,174 / 1,207
   * - signoff-3
     - 6721eea
     - afc_slice / afc_loop / afc_top flat
     - project's flat timing in the same run, 2 modes x 3 corners, SRAMs derated at the top (B alike)
     - +51.0 / +24.1 / +24.1
     - 0
     - +9.0 / +9.1 / +9.0
     - n/a
     - n/a
     - n/a
     - n/a

The records: ``sizing.rst`` (synth-1, sizing-48 and the choice of USERS),
``place-1.rst``, ``place-2.rst``, ``route-4.rst``, ``route-7.rst``, ``signoff-1.rst``
(with flat-1 and the scan and reset runs), ``hold-eco-1.rst``, ``signoff-2.rst`` (with
signoff-2b, the second run of B's top, and the hand-off views), ``release-1.rst``
(the release runs of A and B), ``hold-cells-1.rst`` (the hold cells of release 1.0 and
the trials hold-1 to hold-10), ``release-2.rst`` (release 1.1), ``outline-1.rst`` (the
trials outline-1 to outline-8), ``release-3.rst`` (the first release run of 1.2),
``late-1.rst`` (the trials late-1 to late-4, context-1 and context-2),
``release-4.rst`` (release 1.2) and ``roll-1.rst`` (the roll unit's mend, its checks and
the sign-off run signoff-3).
