Run 18: both levels rebuilt from an empty build folder, with shorter clock trees
================================================================================

Run 17's build folder was lost with a change of machine, so both levels are built again from synthesis, and this run takes the clock tree changes that the clock report's 600 ps of insertion delay asks for at both levels (record "Run 17: the top's third ECO round", section "Clock trees against 600 ps"). Every stage ran from make on an empty build folder, at the thread counts that the scripts set (eight for the partition's detailed route, twelve for its ECO routes).

Partition: the tree in SLVT buffers
-----------------------------------

``flow/part/cts.tcl`` builds the tree, the SRAMs' own clock buffers and the clock gates' delay chains of SLVT buffers, and repairs long clock wires (``repair_clock_nets``) before it reads the arrivals from which the gates' chains are sized; a chain stage is taken at 26 ps (an SLVT ``BUFx4`` ahead of a gate measured 25.8 ps at SS). The SRAMs stay on the register leaves: fed one level higher, their write data missed setup by 102 ps at global route (run 17's trial).

.. list-table::
   :header-rows: 1

   * - Stage (``make part-final part-views``)
     - Time
     - Figures
   * - synthesis, floorplan, grid, placement, scan
     - 80 s, 10 s, 44 s, 311 s + 8 s + 31 s
     - as run 15 (the same netlist and placement)
   * - tree (``cts.tcl``)
     - 83 s
     - clock arrivals at SS on placement estimates: ungated registers 286.4 to 333.5 ps, gated registers 278.2 to 323.3 ps, gates' clock pins 161.2 to 222.9 ps, SRAMs 326.1 to 364.9 ps; run 15's stage: registers 275.4 ps and later, the latest SRAM pin 421.4 ps
   * - global route and repair
     - 310 s
     - no overflow; setup -123.6 ps and hold -13.2 ps before repair, +12.83 ps and +6.82 ps after (run 15: -16.86 ps and +7.13 ps)
   * - detailed route
     - 4,047 s on 8 threads
     - no marker
   * - first ECO round, on the detailed route's parasitics
     - 378 s, its route 3,475 s on 12 threads
     - 36 clock leaves split, 6,756 cells new or changed (6,689 hold cells in five rounds), 4,396 wires taken off; setup -27.44 ps and hold -25.97 ps before it, setup +10.25 ps after sizing in the session; route with no marker
   * - second ECO round, on the first round's parasitics
     - 113 s, its route 2,857 s on 12 threads
     - setup -6.20 ps and hold -16.08 ps before it, +10.00 ps and +8.01 ps after in the session (719 hold cells, 748 cells new or changed); route with no marker
   * - slew swaps, final, views
     - 104 s, 40 s, 55 to 68 s a corner
     - 14 drivers resized in the second round's session, then 2 drivers swapped to SLVT (``place4557``, ``place4972``)

The first round put in 6,689 hold cells, against 4,539 in run 13's first round on the LVT tree; where the 2,150 more come from is not traced here.

Partition: sign-off
-------------------

``signoff run signoff/txg_part.toml -j 6 --record`` on that layout (run 18a, 1,222 s) ended ``SIGNOFF FAIL txg_part (not signed off): 26 passed; failed: slack``:

::

    fail setup/func/SS: -0.002169 ns (at least 0), u_drain.picked_queue[0]$_DFFE_PP_/QN to u_tag_table.head[31][4]$_DFFE_PP_/D; 11 of 19574 endpoints miss, by 0.01016 ns in all

The second ECO round's own session had read +10.0 ps on the first round's parasitics. The paths run through LVT buffers of fanout 12 to 50 and an RVT ``OA211x2`` (111.9 ps). The partition's last stage (``flow/part/slew_swap.tcl``) now swaps cells on paths that miss setup to their SLVT flavour before its slew swaps, with the top's loop (now ``flow/common/setup_swap.tcl``) and 8 ps of hold kept at each swapped output. It swapped five LVT buffers (``place3739``, ``place3654``, ``place3661``, ``place3655``, ``place3738``), none taken back, and the views came out the same, byte for byte, so the top was not rebuilt for them. The whole run again (run 18b, ``--record``, 1,380 s, beside the top's stages) ends:

::

    SIGNOFF PASS txg_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - Run 15 (LVT tree)
     - Run 18b (SLVT tree)
   * - Setup at SS / TT / FF
     - +13.3 / +126.3 / +176.6 ps
     - +1.1 / +124.1 / +182.1 ps
   * - Hold at SS / TT / FF
     - +15.6 / +11.2 / +2.0 ps
     - +19.4 / +11.0 / +2.3 ps
   * - Clock slew at TT; port-register skew
     - 48.9 ps; 37.6 ps
     - 52.0 ps; 40.6 ps
   * - IR drop; power at TT
     - 0.43%; 70.4 mW
     - 0.47%; 72.0 mW
   * - Cell area; wire
     - 7,858 um\ :sup:`2`; 495,417 um
     - 7,884 um\ :sup:`2`; 501,643 um

DRC (73 of 364 windows, as the deck draws them), routing, LVS (metal traced to the cells' pins), equivalence, gate-level simulation, bench and mutants pass.


Top: the tree
-------------

``flow/top/cts.tcl`` now builds the spine's tree and the partitions' branch of SLVT buffers, gives every clock gate the SLVT flavour, and repairs long clock wires before the skew trim. The trim's groups changed with that repair: an ungated leaf net can now drive a repeater (``wire*``) whose registers are the latest group, and a trim at the leaf buffer's input delays them too. Each ungated net's registers are now trimmed at the leaf buffer only where they are its only loads, and at their own clock pins otherwise. A trim buffer (LVT ``BUFx4``) adds 22.7 to 29.7 ps (median 24.0 ps), so a group now takes as many as fit below the first round's target at 27 ps each, and the later rounds fill the rest; rounded at 24 ps, groups that took eight or so passed the target by up to 28 ps, and the target rose round by round.

Trials on a placement of the top with provisional partition views (built from the partition's floorplan), in a scratch build folder, on placement estimates at SS (``trim.rpt`` and ``balance.rpt`` of the tree stage):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Trim targets by round (ps)
     - Spread of the groups' means in the last round
     - Trim buffers
     - Spine registers' mean after the trim
   * - SLVT tree, repair first, trims at the leaf buffer, rounded at 24 ps
     - 553.2, 628.7, ...
     - 88.2 ps in the second round
     - 1,574 + 930, stopped there
     - not reached
   * - The same, every ungated net trimmed at its registers' pins
     - 553.2, 581.4, 593.5
     - 24.0 ps
     - 1,574 + 313 + 144
     - 595.3 ps
   * - Adopted: trims at the leaf buffer where it feeds only registers, at 27 ps, never past the target
     - 553.2, 557.2, 557.2
     - 26.9 ps
     - 1,252 + 150 + 0
     - 544.3 ps (latest register 559.8 ps)

A try between the first and second rows inserted no buffer at the registers' pins: ``get_pins`` on a list of their names escaped the brackets twice and found none (STA-0363, RSZ-3015), so the stage now looks them up one at a time. Run 16's tree stage had its targets at 685.4 to 711.8 ps and the spine's mean at 639.6 ps on the same estimates. On the adopted trial the stage's repairs ended at setup -0.7 ps and hold -0.8 ps on estimates, and its global route (764 s, 2.9 GB) had no overflow (18.7% of the routing resource used, 1,029,382 um of wire) and read setup +0.8 ps and hold +8.0 ps at SS and FF after repair. The first partition's clock pin came at 320.6 ps at SS on placement estimates in the tree stage and at 290.4 ps on the global route's; the global route stage now also reports the spine's registers' arrivals on its estimates (``registers.rpt``), so that the branch's balance can be read on routed estimates.

Top: the build on the partition's views
---------------------------------------

``make signoff`` then built the top on the partition's run-18 views (the setup swaps below left them unchanged, byte for byte). Its first try of the tree stage, on the real placement (468 s):

- The trim's target stayed at 503.4 ps in all three rounds (954, 126 and 0 buffers; the buffers added 23.4 to 25.6 ps each), with the groups' means within 27.0 ps.
- The partitions' branch is now the latest: with the view's 297.0 ps of insertion delay, the south pair's natural arrival was 545.8 ps against the spine's 492.2 ps, so the spine took two delay buffers and the north pair three (538.4, 532.0 and 545.4 ps at the end).
- Global route (969 s) had no overflow (18.8% of the resource, 1,034,360 um) and read setup -14.23 ps at SS after repair (4 endpoints, TNS -28.85 ps), hold +8.0 ps at FF; the spine's registers' mean on its estimates was 553.1 ps (15 ps over the tree stage's), and the partition pins 227.2 to 239.4 ps (the tree stage's balance had them at 235.0 and 248.4 ps), so the partitions' branch read 17 to 29 ps early against the spine there.
- The worst paths were ``host_rvalid`` and ``host_rid[7]`` into the host router's ``rready`` and buffer occupancy registers, whose clock came at 456.4 ps (placement estimates) against the port budgets' reference at 595.8 ps. The tree builder hangs the ungated registers' tree (``clkbuf_regs_0_core_clk``) and the gates' tree (``clkbuf_0_core_clk``) on the clock port apart; the stage took the port net's last load as the spine's root, so its two delay buffers went ahead of the gates' tree alone, and the ungated registers stayed about 50 ps early. Run 16's stage had the same flaw, with the spine the latest branch at its end (639.6 ps against 639.2 and 633.3 ps).

The tree stage now puts the spine's delay buffers ahead of every load of the port's net but the partitions' root. That try's detailed route was stopped after 5 minutes, and the top was built again from its tree stage:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - First try
     - With the spine's delay ahead of its whole tree
   * - Tree stage: trim target, buffers (three rounds)
     - 503.4 ps; 954, 126, 0
     - the same
   * - Tree stage: branches at the end (placement estimates)
     - spine 538.4, north 532.0, south 545.4 ps
     - spine 513.5, north 506.7, south 520.2 ps (one delay buffer ahead of the spine, which also took 25.6 ps off the south pair: the port's net lost its loads)
   * - Tree stage, after repair (estimates)
     - setup -15.55 ps (18 endpoints), hold +3.55 ps
     - setup +9.68 ps, hold +3.51 ps (502 s)
   * - Global route: overflow, wire
     - none, 1,034,360 um
     - none (18.7% of the resource), 1,028,018 um
   * - Global route, before repair
     - setup -15.2 ps, hold -13.7 ps
     - setup +8.8 ps, hold -18.3 ps (2,566 endpoints)
   * - Global route, after repair (SS; FF)
     - setup -14.2 ps, hold +8.0 ps at FF
     - setup +18.2 ps and hold +19.4 ps at SS; setup +164.3 ps and hold -2.3 ps at FF (1 endpoint); 1,409 s
   * - Spine registers on the global route's estimates: mean, latest
     - 553.1 ps, 572 ps
     - 527.4 ps, 547.6 ps
   * - Partition clock pins (global route's estimates)
     - 227.2 to 239.4 ps
     - 201.6 to 214.2 ps

With the view's 297.0 ps, the partitions' branch reads 498.6 to 511.2 ps on the global route's estimates, 16 to 29 ps ahead of the spine's mean: placement estimates read the partition pins later than global route does, and the spine's registers earlier. The spine's cells come to 46,517 (8,408.6 um\ :sup:`2`, 24.0% of the area outside the partitions). The detailed route started at 20:19 on 12 threads; its result, the three ECO rounds, the final stage, the top's sign-off, flat timing and the clock report are for the next record.

Not done in this run
--------------------

- The top from detailed routing on, its whole sign-off run, ``make flat-timing``, ``make clock-report`` and the scan shift simulations on run 18's netlists: the README's top and flat figures stay runs 16 and 17's.
- ``make signoff`` ran from an empty build folder, but in pieces (the partition's targets, its sign-off, then ``make signoff`` for the top, restarted once after the tree stage's fix), and not yet to its end.
- The branch balance still reads placement estimates; the global route stage now reports both sides, and the 16 to 29 ps above are not corrected.
