Runs
====

Each row is a run that decided something. Slacks are at SS (0.63 V, 100 C) with 5% OCV and 28 ps of setup uncertainty, with ideal clocks and placement parasitics until a clock tree and routing exist. Overflow and DRC are blank where the run stopped before global and detailed routing. Areas are placed standard cells without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um\ :sup:`2`)
     - Record
   * - 1
     - ``txg_part``, first write path, 48 tags
     - global placement, repair
     - -165.1
     - -114,791
     -
     -
     -
     - 8,632
     - "first full-size synthesis and placement of txg_part"
   * - 2
     - models
     - Murphi, both models
     -
     -
     -
     -
     -
     -
     - "Murphi models of the messages and the read data pipeline"
   * - 3
     - ``txg_part``, second write path, 40 tags
     - global placement, repair
     - 0 (-6.6 before ``repair_timing``)
     - 0
     - +20.4
     -
     -
     - 6,683
     - "both levels placed at full size"
   * - 3
     - ``txg_top``, provisional partition views
     - global placement, repair
     - +20.7
     - 0
     -
     -
     -
     - 5,187
     - "both levels placed at full size"
   * - 4
     - bench, stream rate
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - "stream rate against the edge-6 bound"
   * - 5
     - bench, mutants, tag counts, reset simulation
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - "bench, mutants, tag counts and the reset simulation"

   * - 6
     - ``txg_part``, clock tree
     - clock tree, repair; global route overflowed
     - +10.5
     - 0
     - +3.2
     - 407
     -
     -
     - "partition clock tree and first global route"
   * - 7
     - ``txg_part``, wide spine-side channel, gate clock balance
     - detailed route, final, GDS, views; whole sign-off run (fails)
     - -40.1 (sign-off)
     - -62.3
     - -37.1 at FF (sign-off)
     - 0
     - 1 router marker, DRC 0
     - 7,440
     - "partition channels, gate clock balance and routing"
   * - 8
     - ``txg_top``, provisional and the partition's own views
     - global route; detailed route diverged
     - -47.3
     - -2,246
     - +3.2 at FF
     - 0
     -
     -
     - "top clock tree, global route and a first detailed route"
   * - 9
     - ``txg_part``, timing ECO on run 7's route
     - ECO, every net routed again, sign-off
     - -476.8
     -
     - -27.0 at FF
     -
     - 0
     - 7,841
     - "partition timing ECO, and a wider spine for the top's detailed route"
   * - 9
     - ``txg_top``, spine 53.568 um, run 7's partition views
     - global route; detailed route
     - -50.0
     - -3,424
     - -3.8 at FF
     - 0
     -
     -
     - "partition timing ECO, and a wider spine for the top's detailed route"

   * - 10
     - ``txg_top``, spine 53.568 um, run 7's partition views
     - detailed route, final, GDS, whole sign-off
     - -59.9
     - -2,758
     - -24.2 at FF
     - 0
     - 0
     -
     - "the top routed to GDS and its first whole sign-off run"
   * - 11
     - ``txg_part``, second ECO round (not used)
     - ECO, route of every net, whole sign-off
     - -186.1
     - -6,948
     - -29.2 at FF
     - 0
     - 0
     - 7,780.5
     - "timing ECOs at both levels and the top's grid"
   * - 12
     - ``txg_part``, rebuilt from the repository
     - whole flow, final, GDS, views; whole sign-off run (fails, as run 9)
     - -40.1 (sign-off)
     - -62.3
     - -37.1 at FF (sign-off)
     - 0
     - 1 router marker, DRC 0
     - 7,440
     - "both levels rebuilt from the repository, and the top's pins, grid and long wires"
   * - 12
     - ``txg_top``, pins on M5 tracks, repeaters over 120 um, grid to M9
     - detailed route, final, GDS (from the detailed route, no ECO); sign-off run (DRC in a run of its own; fails)
     - -45.0 (final stage)
     - -1,240
     - -19.5 at FF (final stage)
     - 0
     - 0
     -
     - "both levels rebuilt from the repository, and the top's pins, grid and long wires"
   * - 13
     - ``txg_top``, run 12's layout
     - whole sign-off run, recorded; clock report and scan shift on both levels' run-12 netlists
     - -45.0 (sign-off)
     - -1,249
     - -19.5 at FF (sign-off)
     - 0
     - DRC 0
     - 9,088
     - "the top's whole sign-off, the clock report and scan shift on run 12, and incremental ECOs"
   * - 13
     - ``txg_top``, run 11's ECO routed on run 12
     - ECO, route of every net, final (not used)
     - -65.0 (final stage)
     - -815
     - -16.9 at FF (final stage)
     - 0
     - 0
     -
     - "the top's whole sign-off, the clock report and scan shift on run 12, and incremental ECOs"
   * - 13
     - ``txg_part``, hold at SS and FF before routing
     - global route and repair (not used)
     - -353.7 (global route)
     -
     - -63.8 at FF
     - 0
     -
     -
     - "the top's whole sign-off, the clock report and scan shift on run 12, and incremental ECOs"
   * - 13
     - ``txg_part``, incremental ECO, first route
     - ECO, detailed route of the changed nets (not used)
     - +3.9 (before routing)
     -
     - +8.0 (before routing)
     -
     - 959 router markers
     -
     - "the top's whole sign-off, the clock report and scan shift on run 12, and incremental ECOs"
   * - 13
     - ``txg_part``, incremental ECO, clock nets without their double spacing
     - ECO, detailed route of the changed nets (not used)
     - +3.9 (before routing)
     -
     - +8.0 (before routing)
     -
     - 610 router markers
     -
     - "the top's whole sign-off, the clock report and scan shift on run 12, and incremental ECOs"
   * - 14
     - ``txg_part``, first ECO round, every net routed along the kept guides
     - ECO, detailed route, final, views; whole sign-off run (fails)
     - -31.9 (sign-off)
     - -105.9
     - -21.6 at FF (sign-off)
     -
     - 0 router markers, DRC 0
     - 7,781
     - "the partition's ECO routed along the kept guides, ECO rounds, and the top rebuilt on it"
   * - 14
     - ``txg_part``, second ECO round (not used)
     - ECO, detailed route, final; sign-off run outside the build
     - +6.2 (sign-off)
     - 0
     - -73.5 at SS (sign-off)
     -
     - 0 router markers, DRC 0
     - 7,856
     - "the partition's ECO routed along the kept guides, ECO rounds, and the top rebuilt on it"
   * - 14
     - ``txg_top``, rebuilt on the first round's partition views, incremental ECO
     - ECO route, final, GDS; whole sign-off run (fails), flat timing, clock report, scan shift
     - -7.0 (sign-off)
     - -45.9
     - -1.3 at FF (sign-off)
     - 0
     - 0 router markers, DRC 0
     - 8,508
     - "the partition's ECO routed along the kept guides, ECO rounds, and the top rebuilt on it"
   * - 15
     - ``txg_part``, two ECO rounds (a clock split in the first only) and a slew swap by flavour
     - ECO rounds, detailed routes, final, views; whole sign-off run (passes)
     - +13.3 (sign-off)
     - 0
     - +2.0 at FF (sign-off)
     -
     - 0 router markers, DRC 0
     - 7,858
     - "the partition's second ECO round and slew swap, and the top rebuilt on it"
   * - 15
     - ``txg_top``, rebuilt on the signed-off partition's views
     - ECO route, final, GDS; whole sign-off run (fails), flat timing, clock report, scan shift
     - -33.9 (sign-off)
     - -453.1
     - -20.9 at FF (sign-off)
     - 0
     - 0 router markers, DRC 0
     - 8,774
     - "the partition's second ECO round and slew swap, and the top rebuilt on it"
   * - 16
     - ``txg_part``, run 15's layout, the new testbench
     - whole sign-off run (passes)
     - +13.3 (sign-off)
     - 0
     - +2.0 at FF (sign-off)
     -
     - 0 router markers, DRC 0
     - 7,858
     - "the top's second ECO round"
   * - 16
     - ``txg_top``, a second ECO round and flavour swaps on its route
     - ECO, ECO route, flavour swaps, final, GDS; whole sign-off run (open), flat timing, clock report, scan shift
     - -3.1 (sign-off)
     - -11.2
     - +6.0 at FF (sign-off)
     - 0
     - 0 router markers, DRC 0
     - 8,789
     - "the top's second ECO round"
   * - 17
     - ``txg_top``, a third ECO round and flavour swaps on its route
     - ECO, ECO route, flavour swaps, final; whole sign-off run cut off before DRC and routing ended (slack and electrical pass)
     - +1.5 (final stage); -1.5 before the swaps (sign-off)
     - 0
     - +1.9 at FF (final stage); +1.3 before the swaps (sign-off)
     - 0
     - 0 router markers
     - 8,861 (before the swaps)
     - "the top's third ECO round"
   * - 18
     - ``txg_part``, rebuilt with an SLVT clock tree, setup swaps in the last stage
     - synthesis to GDS and views; whole sign-off run (passes)
     - +1.1 (sign-off); -2.2 before the setup swaps
     - 0
     - +2.3 at FF (sign-off)
     -
     - 0 router markers, DRC 0
     - 7,884
     - "both levels rebuilt from an empty build folder, with shorter clock trees"
   * - 18
     - ``txg_top``, rebuilt on run 18's partition with an SLVT clock tree
     - tree, global route; detailed route running
     - +18.2 (global route, after repair)
     - 0
     - -2.3 at FF (global route, 1 endpoint)
     - 0
     -
     -
     - "both levels rebuilt from an empty build folder, with shorter clock trees"
   * - 19
     - ``txg_top`` on run 18's partition: detailed route (run 18), two ECO rounds, partition branch rebalanced on whole parasitics, flavour swaps
     - final stage, GDS; whole sign-off run (fails on clocks; open on hold, slew and the bench rate); flat timing and clock report
     - +0.45 (final stage and flat, SS)
     - 0
     - -16.4 at FF (sign-off, 5 endpoints)
     - 0
     - 0 router markers; DRC 0
     - 8,470
     - "the top's clock branch balanced on whole parasitics"
   * - 20
     - ``txg_top`` on run 18's partition: run 19's flavour swaps, third ECO round (the late leaves behind a driver of their own, clock buffers for far registers), flavour swaps
     - final stage, GDS; whole sign-off run (open on one register's port skew and the bench rate); flat timing, clock report and top scan shift (pass)
     - +0.30 (sign-off and flat, SS)
     - 0
     - +8.5 at FF (sign-off); +5.93 flat
     - 0
     - 0 router markers; DRC 0
     - 8,473
     - "the top's late leaves behind a driver of their own"
   * - 21
     - ``txg_top`` on run 18's partition: run 20's flavour swaps, fourth ECO round (late port registers on a nearer leaf below the same clock gate), flavour swaps
     - final stage, GDS; whole sign-off run (open on port skew at the late leaves' registers and on the bench rate); flat timing, clock report and top scan shift (pass)
     - +0.48 (sign-off and flat, SS)
     - 0
     - +5.5 at FF (sign-off); +5.52 flat
     - 0
     - 0 router markers; DRC 0
     - 8,475
     - "the top's late port registers on a nearer leaf"
   * - 22
     - ``txg_top`` on run 18's partition: run 21's flavour swaps, fifth ECO round (the long clock wire ahead of the late leaves under the tree's rule of double spacing, repaired on a copy of the extraction with that wire's coupling cut), flavour swaps
     - final stage, GDS; whole sign-off run (open on the bench rate only; clocks pass); flat timing, clock report and top scan shift (pass)
     - +3.56 (sign-off, SS); +1.15 flat, inside the partitions
     - 0
     - +9.1 at FF (sign-off); +5.91 flat
     - 0
     - 0 router markers; DRC 0
     - 8,475
     - "the long clock wire ahead of the late leaves under the tree's rule"
   * - 23
     - RTL: port defects mended, one-beat bursts; bench rates 0.999 interleaved and 1.000 whole-burst in issue order
     - RTL simulation (bench, mutants, coverage, tag counts)
     -
     -
     -
     -
     -
     -
     - "port defects, one-beat bursts and the rebuild"
   * - 23
     - ``txg_part`` of run 23's RTL, from synthesis
     - first ECO round routed, second round placed; its route stopped at 209 markers, not converging
     - +11.83 (second round's session, SS, before its route)
     -
     - -26.56 before the second round
     - 0
     - 0 markers after the first round's route
     -
     - "port defects, one-beat bursts and the rebuild"
   * - 24
     - ``txg_part`` of run 23's RTL: ECO rounds repair before the clock split; a third round
     - three ECO rounds routed, final, views, whole sign-off (FAIL: routing, slew)
     - +14.7 (sign-off)
     - 0
     - +1.1 (sign-off, FF)
     - 0
     - 1 marker (M2 spacing at an SRAM's edge)
     - 7,710
     - "the partition's ECO rounds on their own parasitics"
   * - 25
     - ``txg_part`` of run 23's RTL, built again: routing rings around the SRAMs, slew sized against 300 ps; a fourth round for late port registers' clock cells and wire-bound slew
     - four ECO rounds routed, final, views, whole sign-off (FAIL: slew)
     - +1.19 (sign-off)
     - 0
     - +1.15 (sign-off)
     - 0
     - 0
     - 7,854
     - "the partition built again, with routing rings around the SRAMs and slew sized with margin"
   * - 26
     - ``txg_part`` of run 23's RTL: a fifth round that splits nets of 40 loads or more by place and sizes slew against 250 ps, a sixth with hold cells and a route of only their nets
     - six ECO rounds routed, final, views, whole sign-off (PASS)
     - +7.38 (sign-off)
     - 0
     - +0.31 at FF (sign-off)
     - 0
     - 0
     - 7,927
     - "the partition's wide nets split by place, and a hold round that keeps every other wire"
   * - 27
     - ``txg_part`` of run 23's RTL built again from synthesis, its ECO rounds on one shared opening and close
     - six ECO rounds routed, final, views, whole sign-off (PASS), scan shift; the top on its views through detailed route
     - +7.38 (sign-off)
     - 0
     - +0.31 at FF (sign-off)
     - 0
     - 0
     - 7,927
     - "the partition built again from synthesis on one shared opening of its ECO rounds"
   * - 28
     - ``txg_part`` of run 23's RTL built again from synthesis on a slower machine; its detailed route kept as a checkpoint
     - detailed route, the first ECO round's session
     - +7.66 (detailed route's extraction, first round's session)
     - 0
     - -62.33 (worst of SS and FF, the same session)
     - 0
     - 0
     - -
     - "the partition built again to its detailed route on a slower machine, and kept as a checkpoint"
   * - 29
     - ``txg_part`` of run 23's RTL by ``make signoff`` from a clean clone, on its detailed route's checkpoint
     - the first three ECO rounds routed; the third round's route kept as a checkpoint
     - +11.05 (third round's session, after legalization)
     - 0
     - +8.03 (the same session)
     - 0
     - 0
     - -
     - "make signoff from a clean clone, on the partition's checkpoint"
   * - 30
     - ``txg_part`` of run 23's RTL by ``make signoff`` from a clean clone, on its third ECO round's checkpoint
     - the fourth to sixth ECO rounds routed, final stage, views, ``SIGNOFF PASS txg_part`` and scan shift; the sixth round's route kept as a checkpoint
     - +7.41 (sixth round's session, after legalization)
     - 0
     - +8.00 (the same session)
     - 0
     - 0
     - -
     - "the partition's last three ECO rounds, final stage and views from the third round's checkpoint"

Pictures: ``txg_part_place.png`` (the partition after placement, spine side to the west, run 3), ``txg_part_route.png`` (the partition's final layout with supplies hidden, run 26, drawn by ``flow/part/image.tcl``), ``txg_top_place.png`` (the top after placement, run 3) and ``txg_top_route.png`` (the top's final layout, run 22, drawn by ``flow/top/image.tcl``).
