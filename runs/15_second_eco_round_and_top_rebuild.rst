Run 15: the partition's second ECO round and slew swap, and the top rebuilt on it
===================================================================================

Run 14 left the partition with setup, hold and slew misses after its first ECO round, and showed that a second round must not split clock leaves of its own. This run splits clock leaves in the first round only, adopts the second round as the partition's final layout, repairs its last slew misses by threshold flavour on the routed database, signs it off, and rebuilds the top on its views.

Partition: two ECO rounds
-------------------------

``make part-final part-views`` redid the first round, since ``flow/common/eco_repair.tcl`` has sized drivers for slew since run 14, and then ran the second. ``flow/part/eco.tcl`` now splits clock leaves only when it starts from the detailed route (``ECO: no clock leaf split in a round after the first``), and ``PART_FINAL_FROM`` defaults to the second round.

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Timing in the ECO's session, before and after its repairs (ps)
     - Route
   * - First, from the detailed route
     - 47 clock leaves split, 4,627 cells new or changed, 47,708 locked
     - setup -40.1 to +13.3, hold -37.1 to +8.0
     - 2,126 s on 12 threads, 1 marker left (M2 spacing at bank 1's north SRAM)
   * - Second, from the first round's route
     - no split, 3 drivers resized for slew, 1,058 cells new or changed, 52,323 locked
     - setup -20.2 to +13.9, hold -19.8 to +8.0
     - 2,316 s on 12 threads, no marker

The second round takes every wire off again and routes each net along the kept guides, so the first round's marker went with it.

Partition: slew by flavour
--------------------------

The partition's whole sign-off run on the second round's layout (``signoff run signoff/txg_part.toml -j 6``, 955 s) passed slack at every corner and failed electrical on 3 pins at FF:

::

    fail slew/func/FF: 3 pins over; worst _38744_/B2 0.3209 ns (at most 0.32), _38720_/B2 0.3209 ns (at most 0.32)

The three pins are loads of one net of the write data bus, driven by a ``BUFx10`` (LVT) into 69 pins of bank 3. A new stage, ``flow/part/slew_swap.tcl`` (``eco2_slew.odb``), reads the second round's database with its extracted parasitics at SS, TT and FF and gives the driver of every net with a pin over the limit the SLVT flavour of its cell. A flavour has the same footprint and pins, so no wire changes and no route is needed. It swapped that one driver and left no pin over the limit. No path from or to a port passes the buffer, and the three timing views and the abstract came out byte for byte the same as the second round's, so the top, already started on them, was not rebuilt.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - Run 14 (first round)
     - Run 15, second round
     - Run 15, with the slew swap
   * - Setup at SS / TT / FF
     - -31.9 ps at SS (5 endpoints)
     - +13.3 / +126.3 / +176.6 ps
     - the same
   * - Hold at SS / TT / FF
     - -7.2 / -17.4 / -21.6 ps (89 at FF)
     - +15.6 / +11.2 / +2.0 ps
     - the same
   * - Pins over the slew limit, SS / TT / FF
     - 38 / 0 / 31
     - 0 / 0 / 3 (the worst at SS 317.3 ps)
     - 0 / 0 / 0 (the worst at FF 318.1 ps)
   * - Port-register skew at SS, against 47.1 ps
     - 39.5 ps
     - 37.6 ps
     - 37.6 ps
   * - Clock slew at TT, against 60 ps
     - 51.4 ps
     - 48.9 ps
     - 48.9 ps
   * - Router markers, DRC
     - 0, 0
     - 0, 0
     - 0, 0
   * - IR drop, VDD / VSS
     - 0.43%
     - 0.41% / 0.43%
     - 0.41% / 0.43%
   * - Cell area, wire
     - 7,781.2 um\ :sup:`2`, 493,959 um
     - 7,857.8 um\ :sup:`2`, 495,417 um
     - the same
   * - Verdict
     - SIGNOFF FAIL (23 passed)
     - SIGNOFF FAIL (25 passed; slack failed only on its stale pending row)
     - SIGNOFF PASS (27 passed)

With the two pending rows removed, the whole run on the final layout (``signoff run signoff/txg_part.toml -j 6 --record``, 1,007 s) ends:

::

    SIGNOFF PASS txg_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The worst setup path at SS is ``host_rd_tag[0]`` into a staging entry's tag flop, and the worst hold path at FF is a staging entry's data flop into bank 1's write data. The run is at commit ``72a3cb3`` with the two rows removed. The testbench commits below were applied to the working tree while it ran, after every one of its bench builds (bench, coverage, activity, gate simulation and mutants, none of which holds the new tasks), so it judged the earlier testbench throughout.

Testbench: surviving mutants
----------------------------

Run 14's whole sign-off runs left 4 of 30 mutants and 3 of 20 control mutants alive at the top, and 4 of 30 and 2 of 20 at the partition. Five testbench commits add checks for them. The registers run now enables every queue against each queue whose number differs from it in one bit, on every port, with packets waiting on the disabled queues, and starts a list at the tag that an emptied queue still names as its last, for every tag of a port. The backlog run gives each partition in turn the beats of both read ports alone, and the memory model fails the run if ``rready`` stays low two cycles in a row while such a beat is offered. Each new check was seen to fail on its mutant, applied to a scratch copy of the RTL outside the repository.

.. list-table::
   :header-rows: 1

   * - Level
     - Run 14 (whole run)
     - Testbench at this commit (``--only lock,design,bench,coverage,mutants``, ``-j 2``)
   * - ``txg_top``
     - 26 of 30, 17 of 20 control
     - 27 of 30, 18 of 20 control
   * - ``txg_part``
     - 26 of 30, 18 of 20 control
     - 27 of 30, 19 of 20 control

Coverage stays at 100% of lines and branches, and the stream-rate figures are unchanged (0.855, and 0.746 with whole bursts). The plan (section "Verification") gives the reasons for the rest. Four are equivalent, three move only the cycle of a write or a credit, which no port rule fixes, and one (the top's mutant 2, a term of a stream's age order) loses a half and stops its packet, but only in an arrangement of partition 3's host store that the bench reached in one RTL simulation and not in sign-off's. Two stress runs aimed at that arrangement did not reach it and were not kept. That mutant stays a listed weakness of the bench.

Top: experiments for the ECO and the tree
-----------------------------------------

A trial of the top's ECO on run 14's detailed route, with the slew limit lowered to 300 ps, stopped in ``size_slew_drivers``: it finds a pin by its escaped name, and a partition's bus bits (``u_part3/scan_in[2]``) are not found that way. ``flow/top/eco.tcl`` now first gives the drivers of partition pins over the limit the next larger drive, or a ``BUFx8`` at the pin where they have the largest, and stops if a pin stays over. At 300 ps it resized 19 drivers (21 swaps) and put buffers at 19 pins, and ended with none over; at the real limit run 14 had none. Raising the ECO's hold margin from 10 to 15 ps was tried on the same database: the repair added 4,621 cells where run 14's added 1,335, and still ended at +9.5 ps at FF before routing, so the margin stays at 10.

A trial of the top's tree stage on run 14's placement kept the skew trim's target at the first round's latest group (613.2 ps) instead of taking each round's latest again (637.0, then 649.3 ps). It put in 11 more buffers instead of 454, but left the spine's groups 35.7 ps apart instead of 24.0, and the partitions' branch balance then delayed the spine by three buffers to the south branch's estimate. The stage is unchanged.

That balance works from placement estimates, which put the south partitions' clock pins at 264.5 ps at SS, where run 14's extracted layout has them at 208.1 ps; the north pins, behind four delay buffers, came out at 241.3 ps. Inside the partition the clock reaches its registers 322 to 400 ps after its pin at SS. Even the south partitions, with no delay buffer on their branch, reach about 608 ps, so insertion delay at SS cannot meet 600 ps without a shorter tree inside the partition or a faster trunk at the top (SLVT clock buffers are the next step), which means a new clock tree stage at both levels.

Top: rebuilt on the signed-off partition's views
------------------------------------------------

``make top`` rebuilt the top from synthesis on the second round's views, while the partition's sign-off runs went on beside it. Its stages took 430 s (placement), 484 s (tree), 1,297 s (global route), 4,372 s (detailed route, 31.1 GB, no marker; about 30 minutes of it beside a CI run at the lowest priority), 129 s (ECO), 4,361 s (the ECO's route, 32.1 GB, no marker) and 270 s (final).

The tree stage came out later than in run 14. The skew trim's first round found the gated groups 198.1 ps apart at SS (107.8 ps in run 14) and took the latest, 685.4 ps, as its target; the later rounds moved it to 711.8 ps (run 14: 613.2 and 649.3 ps). The partitions' branch balance then gave the north branch five delay buffers and the south one.

The ECO, in a session on the detailed route's extracted parasitics, took setup at SS from -38.1 to -18.8 ps and hold at FF from -22.8 to +4.0 ps, with 1,371 cells new or changed and 49,639 locked. Two clock leaves got a delay buffer for early port registers, and no partition pin was over the slew limit. Its worst setup path after the repairs is ``host_rid[7]`` to a read buffer's clock gate enable, as in run 14.

``signoff run signoff/txg_top.toml -j 12 --record`` (about 1,580 s, 26 minutes, with DRC the last check to end) ends:

::

    SIGNOFF FAIL txg_top (not signed off): 24 passed; failed: clocks, levels; open: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

Levels failed only on its pending row, since the partition's own run now says PASS (``levels txg_part pass build/signoff/txg_part/report.json says PASS``); the row is removed. DRC (258 rules, no marker), routing, LVS, IR drop (1.53% on VDD, 1.68% on VSS), crossings, equivalence, gate-level simulation, bench, coverage and mutants (27 of 30, and 18 of 20 control) pass.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - Run 14
     - Run 15
   * - Setup at SS
     - -7.0 ps (15 endpoints)
     - -33.9 ps (39), ``host_rdata[2]`` to a read buffer register
   * - Hold at SS / TT / FF
     - +15.2 / +10.5 / -1.3 ps
     - +12.3 / -10.0 / -20.9 ps (2 endpoints)
   * - Pins over the slew limit at SS
     - 2 (321.2 ps)
     - 4 (328.8 ps)
   * - Clock slew at TT, against 60 ps
     - pass
     - 255.9 ps on one pin
   * - Port-register skew at SS, against 47.1 ps
     - 35.9 ps
     - 38.9 ps
   * - Cells, utilization, wire
     - 8,508 um\ :sup:`2`
     - 51,010 cells, 8,773.8 um\ :sup:`2`, 84.1%, 936,644 um
   * - Verdict
     - SIGNOFF FAIL (24 passed)
     - SIGNOFF FAIL (24 passed)

The worst setup path starts at ``host_rdata[2]`` with the port's 510 ps budget and passes three ``BUFx2`` hold buffers from the tree stage's repair and the ECO's ``HB2xp67`` before the input buffer, whose ``BUFx4`` drives 29.3 fF at 129 ps of slew. Its capture register's clock arrives at 574 ps, 80 ps ahead of the reference register's at 654 ps, after seven trim buffers against eight on the reference's path.

Both hold misses, and the clock slew miss, are at one register. ``u_spine.opening[1]`` sits at y 244.4 um on the leaf net of ``clkbuf_leaf_89_core_clk_regs``, whose buffer stands at y 98.3 um, so its clock pin sees 255.9 ps of slew at TT and its clock comes late. The ECO moved that leaf's five early port registers onto a delay buffer of their own, and ``opening[1]`` stayed on the leaf with one other register. How the register came to stand 146 um from its leaf buffer has not been traced.

Flat timing, the clock report and scan
--------------------------------------

``make flat-timing`` on both levels' run-15 sign-off netlists and parasitics finds the top's own misses and nothing inside the partitions, where run 14 had 398 hold misses at FF:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup (ps)
     - Hold (ps)
   * - func and shift, SS
     - -33.92 (39 endpoints) in func; +4,321.1 in shift
     - +12.30
   * - func and shift, FF
     - +141.88 in func; +4,503.6 in shift
     - -20.87 (2 endpoints, ``u_spine.opening[1]``)

``make clock-report`` fails on insertion delay at SS and on skew at every corner, all from ``u_spine.opening[1]``:

::

    figure func/SS/core_clk insertion_ps 691.38 600 FAIL latest at u_spine.opening[1]$_SDFF_PN0_/CLK
    figure func/SS/core_clk skew_ps 142.92 100 FAIL u_spine.opening[1]$_SDFF_PN0_/CLK at 691.38, u_part3/u_staging.u_aligner.read_id[3]$_DFF_P_/CLK at 548.46
    figure func/TT/core_clk skew_ps 136.24 100 FAIL
    figure func/FF/core_clk skew_ps 134.63 100 FAIL

Read from the same session files without that register, the latest pin at SS is a host router read buffer register at 685.0 ps, and skew is 136.6, 103.6 and 84.9 ps at SS, TT and FF. The top reaches the partitions' clock pins at 240.7 ps (south) and 268.1 ps (north) at SS, against 208.1 and 241.3 ps in run 14. Port clock latency is within -8.1 to +5.4 ps of the partition's budget (320.5 ps at SS), hold buffers are 4.87% of the cell area and SLVT cells 7.80% of 264,534, which pass. ``make scan-shift-part`` (8 chains) and ``make scan-shift-top`` (44 chains, 48,264 scan flops) pass on run 15's netlists.

What is open
------------

- The top misses setup at SS by 33.9 ps on ``host_rdata`` into the read buffers and by 20.3 ps on ``host_rid`` into their clock gate enables. The port's budget refers to a register whose clock arrives 80 ps after the capture register's, and hold repair in the tree stage and in the ECO put four cells on the input's path.
- ``u_spine.opening[1]`` stands 146 um from its leaf buffer, which gives the clock slew miss, both hold misses and the flat insertion and skew maxima. How it got there was not traced in this run.
- Flat insertion delay at SS cannot reach 600 ps with the partition's present tree (up to 400 ps inside it at SS). SLVT clock buffers in both trees were not tried.
- The partition's whole run that passed judged the testbench before this run's five testbench commits; the new testbench was run through lock, design, bench, coverage and mutants at both levels, and through the top's whole run, but the partition's whole run was not repeated on it.
- ``make signoff`` from a clean checkout was not run: it takes about seven hours here.
