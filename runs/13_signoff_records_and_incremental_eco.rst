Run 13: the top's whole sign-off, the clock report and scan shift on run 12, and incremental ECOs
==================================================================================================

Run 12's layouts were kept on this machine. This run gives the top its first whole sign-off run since run 10, recorded in ``runs/signoff.csv``, and runs the clock report and the top's scan shift simulation on both levels' run-12 sign-off netlists. It then routes the top's timing ECO of run 11, which is not used, tries hold repair at FF before the partition's detailed route, which is not used either, and makes the partition's timing ECO incremental: only the cells that it adds or changes move, and only their nets are routed again.

Top: whole sign-off run on run 12's layout
------------------------------------------

``signoff run signoff/txg_top.toml -j 8 --record`` on run 12's final database and GDS (``build/signoff/txg_top``, 40 minutes; DRC took 2,319 s of it and routing 1,890 s). It ends ``SIGNOFF OPEN txg_top (not signed off): 24 passed; open: slack, clocks, electrical, levels, goals``. The checks that CI runs on the RTL (bench, coverage, mutants) ran here too and pass; DRC, run inside the whole run this time, finds no marker, as its own run in run 12 did. The open items:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -45.0 ps at SS (99 of 25,820 endpoints, ``u_spine.u_core_handshake.access_address[6]`` the worst); output setup -43.0 ps on ``tx0_tkeep[3]``; hold +4.3 ps at SS, -3.3 ps at TT (3 endpoints), -19.5 ps at FF (27), in both modes
   * - clocks
     - port-register skew 94.2 ps at SS (53 of 8,688 port registers) and 49.1 ps at TT (6), against 47.1 ps
   * - electrical
     - 40 pins over the 320 ps slew limit at SS (the worst ``hold34731/A``, 404.7 ps), 1 at TT
   * - levels
     - the partition's own whole sign-off run is OPEN
   * - goals
     - bench stream rate 0.855 beats a cycle against at least 0.9

Clock report and scan shift on run 12
-------------------------------------

``make clock-report`` on both levels' run-12 sign-off netlists and parasitics (``build/signoff/txg_part`` and ``build/signoff/txg_top``; 1,010 s, 3.7 GB; ``build/flat/clock_report.txt``) fails on insertion and skew, as run 10 did:

.. list-table::
   :header-rows: 1

   * - Figure (``core_clk``, flat over 48,178 register and 32 SRAM clock pins)
     - SS
     - TT
     - FF
     - Run 10 (SS, TT, FF)
   * - Insertion, against 600 ps
     - 757.5 ps (miss)
     - 578.8 ps
     - 479.7 ps
     - 778.5, 600.8, 500.9 ps
   * - Skew, against 100 ps
     - 189.7 ps (miss)
     - 143.2 ps (miss)
     - 118.6 ps (miss)
     - 173.3, 132.3, 115.3 ps

Both modes give the same figures. The latest pin at SS is a spine register of the host router's read buffer, and the earliest is a partition register of the aligner (``u_part3/u_staging.u_aligner.read_id[3]``, 567.8 ps). Each partition's port clock latency is within -9.0 to +5.2 ps of its budget (pass), hold buffers are 5.77% of the cell area (2,243.1 of 38,845.9 um\ :sup:`2`, pass) and SLVT cells 8.63% (21,185 of 245,619, pass). ``fab_clk`` passes (196.3 ps insertion, 15.9 ps skew at SS).

``make scan-shift-top`` on the same netlists passes: 44 chains, 48,264 of 48,264 scan flops traced, every chain's row reads pass and the run ends ``scan_shift: pass, 44 chains of txg_top shift`` (507 s).

Top: run 11's ECO, routed (not used)
------------------------------------

``make top-eco top-eco-route`` on run 12's detailed route, then ``make top-final TOP_FINAL_FROM=eco_route``. The ECO found the north pins already on their tracks, gave 10 clock leaves' early port registers a buffer of their own, resized 110 cells for setup, and put in 1,957 hold cells in five rounds (15 endpoints had no pin with the slew and the setup slack). Every wire was then taken off and routed again: 5,153 s on twelve threads, 32.5 GB, no marker after ten passes. Its final stage, against run 12's:

.. list-table::
   :header-rows: 1

   * - Figure (final stage, extracted)
     - Run 12
     - ECO
   * - Setup at SS
     - -45.0 ps, TNS -1,239.7 ps
     - -65.0 ps (68 endpoints), TNS -814.6 ps
   * - Hold at SS / FF
     - +4.3 / -19.5 ps
     - -7.6 / -16.9 ps (12 endpoints)
   * - Spine registers at SS
     - mean 687 ps, earliest 592.8 ps
     - mean 692.3 ps, earliest 603.7 ps

The worst path is the stream output ``tx0_tkeep[3]``: ``u_part0``'s pin drives 46.3 fF of new wire (456 ps at SS) to the first of its three hold buffers. The new route of every net lengthened such wires, as the partition's did in run 11. The final stage was then run again from the detailed route, so ``build/top/final`` is run 12's again (setup -44.96 ps, hold -19.50 ps). The ECO session's own report reads -1,536.3 ps of setup after its hold cells, before legalization (``eco_timing.txt``); the routed result shows no such path, and a new session on the partition's ECO database read +3.9 ps where the ECO session had read -1,199.4 ps, so these in-session figures after ``insert_buffer`` are not readings of the layout. Their cause was not found; the session warns that nets without parasitics fall back to wire-load models (EST-0027).

Partition: hold at SS and FF before the detailed route (not used)
-----------------------------------------------------------------

From run 12's tree (``build/part/cts.odb``), the global route stage with both corners loaded and the ECO's ``fix_hold_at_loads`` (one cell a pin, a pin with enough setup slack and at most 60 ps of slew) in place of the resizer's hold repair at SS, each round followed by legalization and an incremental global route. The script was an experiment outside the repository. On global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Hold at SS / FF (ps)
   * - Global route, before repair
     - -135.2
     - -75.5 / -83.4
   * - Slew and setup repair
     - +2.5
     - -75.5 / -83.4
   * - First round: 3,802 hold cells
     - -78.7
     - -54.2 / -63.9
   * - Six rounds: 7,651 hold cells
     - -353.7
     - -54.1 / -63.8

The worst path after the first round (``u_staging.g_stream[0].u_input.write_select[4]`` to bank 1's ``wd_in[70]``) runs through a hold cell placed ahead of the buffer that carries one write data bit to all four banks: that buffer then drove 54.7 fF with 360 ps of slew at SS, and the bank's ``OAI22`` took 352 ps. Before routing, the pins beside each bank's SRAM have too much slew for the procedure, so it takes the shared bit ahead of them, and the incremental global route took the bus nets around the new cells. Hold at SS and FF stays after the detailed route, as a metal-and-cells ECO.

Partition: an incremental timing ECO
------------------------------------

Run 11's ECO routed every net again from a new global route, which came out 4% longer and left the write select nets with up to 812 ps of slew. ``flow/part/eco.tcl`` now keeps the other nets' wires:

- ``global_route -start_incremental`` starts from the detailed route's guides, which the database keeps (48,564 of 48,568 nets have them), and a snapshot of every cell's master and place is taken (``cell_snapshot`` in ``flow/common/eco_repair.tcl``).
- The ECO's repairs run as before: clock splits by place, ``repair_design``, setup by sizing and threshold swaps (pin swaps are now left out, since they change a cell's nets without changing the cell), and ``fix_hold_at_loads`` at SS and FF.
- Only the new and changed cells are legalized, with every other cell locked (``legalize_changed_cells``), and only the nets on those cells lose their wires (``destroy_changed_wires``) before ``global_route -end_incremental``, which took seconds.

The hold procedure passed over every pin with more than 60 ps of slew, which left 85 endpoints at up to -40.1 ps (run 11, and again here). A new session on the ECO's database (the diagnostic script was outside the repository) showed what they were: scan hops whose only input pin is the flop's scan input at the end of a long wire (69 ps of slew, 835 ps of setup slack), and the staging entries' tag flops behind their input ports' hold cells (``host_rd_tag[*]``, 91 to 125 ps of slew at the D pin, 147 to 198 ps of setup slack). ``fix_hold_at_loads`` now takes ``-slow_setup``: a pin over the slew bound is taken where its setup slack is at least that, and never under the ratio rule. The partition's ECO gives 150 ps; the top's ECO does not give it and is unchanged. On the extracted parasitics of the detailed route, with the new nets unannotated (``build/part/reports/eco_timing.txt``, and a new session for the last row):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Hold, worst of SS and FF (ps)
   * - Before the ECO
     - -40.1
     - -37.1
   * - 47 clock leaves split, slew repair (1 buffer), setup repair (28 cells resized)
     - +13.3
     - -50.6
   * - Hold cells, slew bound alone: 4,393 in six rounds, 85 endpoints left
     - +4.5
     - -40.1
   * - Hold cells with ``-slow_setup 150``: 4,539 in five rounds, none left
     - +3.9 (new session)
     - +8.0

4,615 cells were new or changed; 47,720 others stayed locked while they were legalized, and 8,297 nets on the changed cells were routed again (3,710 of them had wires; the rest are new).

The first detailed route of it (``make part-eco``, eight threads) stopped once on ``DRT-1231`` at a scan input in the aligner's output (``tx_tdata[208]``), and ``route_eco`` took the wires off 141 nets around that cell and ran it again. The second attempt fell from 10,396 markers to 959 by the fifth pass and then stayed at 959 for 60 more passes, each of which took under a second: the router had nothing left that it would change. Of the 959, 309 name ``VDD`` or ``VSS`` and most of the rest the split root nets of the tag table's read clocks (``clknet_0_u_tag_table.g_tag[*].read_clock``), which carry the tree's double-spacing rule; wire length was 497,632 um against run 7's 487,175. That route is not used.

A clock net that is routed again now loses its non-default rule (``flow/part/eco.tcl``: 28 clock nets), and the ECO was run again with that change (same repairs and hold cells). Its detailed route (3,428 s, 22.7 GB, eight threads) again stopped once on ``DRT-1231`` at the same scan input; the second attempt fell from 7,784 markers to 628 by its fourth pass and then stayed at 610 for every later pass. Of the 610 (323 metal spacing, 136 end-of-line keep-out, 83 shorts, 34 cut spacing, 32 end-of-line spacing, 2 rechecks), 254 name ``VDD`` or ``VSS`` and 291 a clock net. That route is not used either, and the partition's final stage, views and sign-off stay run 12's.

The router leaves the markers beside the rails and the clock wires that it did not rip up, around cells that the ECO legalized among locked neighbours. Two ways are left for the next run: take the wires off every net within a few microns of each changed cell, as ``route_eco`` does around a ``DRT-1231`` pin, or take every wire off and route again along the kept guides (the unchanged nets' guides are the detailed route's own, so the route should not lengthen as run 11's new global route did). Neither was run here.
