Run 19: the top's clock branch balanced on whole parasitics
============================================================

Run 18 left the top at its detailed route (no marker, 5,640 s on 12 threads, 32.0 GB) with its first ECO round done. This run reads that route flat before the ECO rounds go on, finds that the flow's parasitics of the top's clock nets were incomplete, balances the partitions' clock branch again on whole parasitics, and takes the top to its final stage, sign-off, flat timing and the clock report. Every stage ran from make on the build folder that run 18 left, at the thread counts that the scripts set.

The detailed route read flat
----------------------------

A probe outside the repository wrote the detailed route's netlist (``write_verilog`` on ``build/top/detail_route/txg_top.odb``) and ran the clock report's session (``tests/clock_report/measure.tcl``, func mode, SS) on it, with the ECO flow's extraction (``build/top/extract/detail_route.spef``) and the partition's sign-off netlist and parasitics of run 18b. Late clock arrivals at SS:

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Count
     - Earliest
     - Median
     - Latest
   * - spine registers
     - 11,366
     - 383.8 ps (``u_spine.u_core_reset.stage1``), 410.1 ps (``stage2``), then 497.5 ps
     - 525.8 ps
     - 573.8 ps
   * - each partition's registers
     - 9,203
     - 391.4 to 395.9 ps
     - 413.1 to 417.6 ps
     - 455.8 to 460.4 ps
   * - each partition's SRAMs
     - 8
     - 430.8 to 435.4 ps
     - 442.2 to 446.8 ps
     - 454.6 to 459.1 ps

Insertion read 573.8 ps and skew 190.0 ps. Three findings:

- The tree stage names the partitions' branch nets (``partition_clock_root``, ``_north``, ``_south``) and the split clock gates' output nets after the cells that drive them. A SPEF node ``NET:N`` of such a net reads as pin ``N`` of that cell, which the timer does not find::

      Warning 1652: .../SS.spef line 122832, pin partition_clock_north:28 not found.

  The session gave 4,390 such warnings on 141 clock nets, and 140 drivers read as partly annotated; the ECO flow's OpenROAD sessions give the same warnings (``STA-1652``, 1,001 lines in the first round's log before the limit). The wire pieces at those nodes are lost, so these nets read fast everywhere in the flow, and run 16's flat timing had passed its parasitics item on the same kind of extraction.
- The skew trim of the tree stage counts only scan flops (``SDFH*``), so the two reset synchroniser registers (``DFFASRHQNx1``, which have no scan twin) stayed 110 to 140 ps ahead of the mean.
- The partitions' registers read 108 ps ahead of the spine's (medians). That reading rests on the incomplete branch nets, as the first ECO round's route showed (below).

Changes
-------

- ``flow/top/eco.tcl``, every round: a net named as a cell takes the suffix ``_net`` once the parasitics are read (141 nets in the first round, none later), so that every later extraction and sign-off read it whole.
- ``flow/top/eco.tcl``, first round: each partition branch takes delay buffers (``BUFx4``, LVT) ahead of its root until it is no longer ahead of the spine's mean, counting a partition's tree by the middle of the view's min and max clock tree paths (224.8 and 297.0 ps at SS, middle 260.9 ps; the tree stage counts the max). Any register more than 30 ps ahead of its clock's mean gets a chain of its own at its clock pin, one buffer for each 25 ps.
- ``tests/flat_timing/load.tcl``: each flat and clock-report session counts the SPEF reader's warnings; flat timing's parasitics check and the clock report fail on any. On the detailed route's extraction the flat func/SS session read 4,390 warnings and 140 partly annotated drivers, and its parasitics check failed (``check func/SS parasitics FAIL 0 unannotated and 140 partially annotated drivers with loads, 4307 load-less drivers skipped (7 ports), 4390 warnings of the SPEF reader``).
- Branch ``cts-balance`` (not on main, since it would rebuild the top from its tree stage): the tree stage's trim counts every register, its branch balance counts the view's middle clock tree path, and no net that it makes takes its driver's name. On run 18's placed top the earliest register at SS rose from 391.0 to 499.1 ps (estimates, mean 513.5 ps).

The first ECO round
-------------------

The round's balance read the detailed route's extraction, in which the branch nets were still incomplete (they are renamed after the parasitics are read):

::

    step 0: partition_clock_north, pins 154.6 ps, registers 415.5 ps, spine's mean 491.6 ps
    step 0: partition_clock_south, pins 149.3 ps, registers 410.2 ps, spine's mean 491.6 ps
    ...
    step 5: partition_clock_north, pins 250.2 ps, registers 511.1 ps, spine's mean 491.6 ps
    step 5: partition_clock_south, pins 252.5 ps, registers 513.4 ps, spine's mean 491.6 ps

Four buffers went ahead of the north root and five ahead of the south root; the reset synchronisers' registers (360.7 and 385.6 ps) took five and four. Hold at FF before the repairs went from -37.7 ps (total -1,928.7 ps) to -24.6 ps (total -226.5 ps); setup at SS stayed at -52.1 ps (a spine path). After the repairs the session read setup -4.2 ps at SS and hold -15.0 ps at FF (two endpoints without a pin that has the setup slack for a hold cell); 792 cells were new or changed (1,462 in run 18's round without these steps) and 787 wires were taken off. The round's route took 6,110 s on 12 threads (31.1 GB) and ended with no marker.

Read flat on that route with its extraction (the same probe; no SPEF warning now):

.. list-table::
   :header-rows: 1

   * - Clock pins (late, SS)
     - Earliest
     - Median
     - Latest
   * - spine registers
     - 497.6 ps
     - 525.9 ps
     - 574.0 ps
   * - north partitions' registers
     - 560.3 ps
     - 584.7 ps
     - 629.4 ps
   * - south partitions' registers
     - 582.0 ps
     - 606.4 ps
     - 651.7 ps

Insertion 651.7 ps, skew 154.1 ps: with the branch nets whole, the branch is 62 and 82 ps behind the spine's mean in the OpenROAD session, so at the detailed route, before the round's four and five delay buffers of about 24 ps each, it had been about 35 to 40 ps ahead, not 108 (global route had read 16 to 29 ps ahead).

Branch balance on the round's route
-----------------------------------

A new stage between the round's route and the second round (``flow/top/branch_swap.tcl``, ``make top-branch-swap``) balances the branch on the route's whole extraction. Flavour swaps of the chain's buffers, tried first (nearest the root first, LVT to SLVT), took about 3.7 ps each: 26.4 ps in the north with all seven, 20.2 ps in the south with all five, against 62 and 82 ps. The stage instead takes out the delay buffers nearest each root, as many as leave the branch at or after the spine's mean at 24 ps a buffer: two in the north (552.8 to about 504.8 ps against 491.1) and three in the south (573.5 to about 501.5 ps). Their input nets take the roots' pins, lose their wires and get a new global route, and the second round's route routes them.

Second round, swaps and final
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - first round (``eco``), its route
     - 208 s; 6,110 s on 12 threads (31.1 GB)
     - as above; no marker
   * - branch balance (``branch_swap``)
     - 100 s
     - 2 and 3 delay buffers out, their input nets routed again globally with no overflow
   * - second round (``eco2``), its route
     - 178 s; 6,557 s on 12 threads (31.2 GB)
     - setup -10.8 ps at SS and hold -17.7 ps at FF before it; setup +0.1 ps after sizing; 111 hold cells in three rounds, 3 hold buffers taken off setup misses, 128 cells new or changed, 155 wires taken off; hold stayed at -17.7 ps at FF on two endpoints whose paths have no pin with the setup slack for a hold cell; route with no marker
   * - flavour swaps (``vt_swap``)
     - 98 s
     - no gate under 5 ps; 4 cells to SLVT on 5 setup misses; ``u_spine.opening[1]`` to SLVT for slew, and nothing faster left for it; the new hold step (below) took ``rready`` from -22.6 to -15.6 ps at FF with three swaps, and four other endpoints from -3.0 to +6.5 ps
   * - final, GDS
     - 510 s
     - setup +0.45 ps at SS, hold -15.63 ps at FF (3 endpoints)

Read flat on the second round's route (the same probe, func mode, SS): spine registers 497.2 to 588.9 ps (median 526.1), north partitions' registers 505.4 to 576.8 ps (median 529.8 to 532.2), south 501.6 to 571.3 ps (median 526.0 to 526.6), SRAMs 541.0 to 571.0 ps: skew 91.7 ps and insertion 588.9 ps, at ``u_spine.u_dev_arbiter.gen_part[3].u_queue.burst[1]``.

The hold miss is at device port inputs (``dev_rid``) into the device router's ``rready`` and ``occupancy`` registers, at the spine's south end: their clock leaf (``clkbuf_leaf_94_core_clk_regs``, behind the repeaters ``wire22068`` and ``wire22067``) comes 111 ps after the port budgets' reference register at FF, and the ECO's hold repair finds no pin on the path with the setup slack for a hold cell. The flavour-swap stage now gives such a path's cells the next slower flavour (SLVT to LVT, LVT to RVT), nearest the endpoint first, while each keeps 10 ps of setup slack at SS. A first try of that step swapped to the wrong order (SLVT to RVT, RVT to LVT: LVT is the faster of the two) and made the endpoint worse, from -6.9 to -14.9 ps, in a trial on the first round's route; the adopted step took it from -6.9 to -4.1 ps there.

The top's third ECO round (``eco3``, its route and ``vt_swap3``) did not run: each round's route took 100 to 110 minutes, and the final stage now starts from ``vt_swap`` by default.

Sign-off and the project's checks
---------------------------------

``signoff run signoff/txg_top.toml -j 12 --out build/signoff/txg_top --record`` on the final stage's layout, with pending rows for the hold and slew misses that the final stage had read (``signoff/pending``):

::

    OPEN  slack        34 of 36 items passed, 846 s
            fail hold/func/FF: -0.01638 ns (at least 0), dev_rid[6] to u_spine.u_dev_router.rready$_SDFF_PN0_/D; 5 of 25742 endpoints miss, by 0.02677 ns in all [open: ...]
    OPEN  electrical   9 of 13 items passed, 838 s
            fail slew/func/SS: 2 pins over; worst u_spine.u_desc_router.port_data[12]$_DFF_P_/SI 0.4059 ns (at most 0.32), _41769_/A 0.3766 ns (at most 0.32) [open: ...]
    FAIL  clocks       11 of 16 items passed, 1940 s
            fail port_skew/func/SS/core_clk: 0.062744 ns (at most 0.047059), u_spine.u_dev_arbiter.gen_part[3].u_queue.burst[1]$_SDFFE_PP0P_/CLK at 0.5542, mean 0.4914; 30 of 8690 port registers over
            fail slew/func/TT: 160.72 ps (at most 60), u_spine.u_desc_router.port_data[85]$_DFF_P_/CLK; 4 of 11456 pins over

Size, structure, design, coverage, bench, equivalence, crossings, RTL, gate-level simulation, placement, grid, mutants, parasitics, corners, macros, power, LVS, IR drop, exceptions, constrained paths and SDC passed. DRC (368 of 1,836 windows, as the deck draws them) and routing passed too; IR drop 1.57% on VDD and 1.75% on VSS (against 2%), power 312.9 mW, mutants 27 of 30 (18 of 20 control), cell area 8,470.2 um\ :sup:`2`, 943,239 um of wire. The run took 2,766 s on 12 jobs, beside the flat sessions, and wrote its row in ``runs/signoff.csv``:

::

    SIGNOFF FAIL txg_top (not signed off): 25 passed; failed: clocks; open: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

A pending row for the clocks item now follows it.

The clock slew pins are registers that the second round moved halfway from their far leaf buffers towards their data (``build/top/eco2/registers_moved.txt``: ``port_data[85]`` from 194.9 ps of clock slew at SS); the port skew is set by the same late register as the flat clock report.

.. list-table::
   :header-rows: 1

   * - Project check (run 19's sign-off netlists and parasitics)
     - Result
   * - ``make flat-timing``
     - FAIL: hold -16.38 ps at FF in both modes (6 endpoints, tns -28.40 ps, ``dev_rid[6]`` into ``rready``); setup +0.45 ps at SS (func), hold +19.74 ps at SS; parasitics pass with 0 warnings of the SPEF reader
   * - ``make clock-report``
     - FAIL on skew at TT and FF: 103.64 and 112.71 ps (both modes); at SS insertion 588.88 ps and skew 91.74 ps pass; insertion 485.53 ps at TT and 429.93 ps at FF; port clock latency within -9.81 to +5.30 ps of the budget; hold buffers 3.58% of the cell area; SLVT 11.25% of 262,523 cells
   * - ``make scan-shift-part`` (run 18's partition netlist)
     - pass, 8 chains (1,151 flops at most), 1,478 shift cycles in 153 s
   * - ``make scan-shift-top``
     - FAIL: the simulation stopped at its 1,200 s time-out, while the top's sign-off and seven sta sessions shared the machine; the netlist traced to 44 chains holding all 48,264 scan flops; not repeated

The clock report's twelve sessions ran side by side, outside make's lock, with the commands that ``mk/flat.mk`` gives them (two threads each where make gives four), and ``make clock-report`` then judged them.

Not done in this run
--------------------

- The top's third ECO round, which would take up the hold, slew and clock-pin slew misses, and a new tree stage (branch ``cts-balance``: every register in the skew trim, the branch counted by the view's middle clock tree path, no net named as its driver), which rebuilds the top from its tree.
- ``make scan-shift-top`` on an unloaded machine.
- ``flow/top/vt_swap.tcl`` had a port named wrongly in a comment (host for device), mended after the run; the stage reruns on the next build with the same steps.
- The reading of a view's clock tree paths stands twice, in ``flow/top/eco.tcl`` and ``flow/top/branch_swap.tcl``: moved into ``flow/top/partition_latency.tcl`` (as on branch ``cts-balance``), it would rebuild the top from its placement, since that file is an input of every stage from there on.
