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
