Run 14: the partition's ECO routed along the kept guides, ECO rounds, and the top rebuilt on it
=================================================================================================

Run 13 left the partition's incremental ECO with 610 router markers, since the router would not rip up the wires that it kept beside the cells that the ECO legalized. This run takes every signal and clock wire off and routes every net again along the guides that the database keeps, adopts the result as the partition's final layout and signs it off, makes the ECO a sequence of rounds with a slew repair that works on extracted wire, makes the top's ECO incremental as well, and rebuilds the top on the new partition views.

Partition: the first ECO round, routed along the kept guides
------------------------------------------------------------

``flow/part/eco_route.tcl`` now takes the wire off every signal and clock net (44,807 of them) and stops if a net with two pins or more has no guide (none had). The unchanged nets' guides are the detailed route's own, kept in the database; the changed nets' come from the ECO's incremental global route. The repairs are run 13's, from the same database (``eco_placed.odb`` of run 13: 4,615 cells new or changed, 4,539 of them hold cells).

The detailed route, on twelve threads, converged to no marker in six passes (18,506 markers after the first): 1,964 s, 24.1 GB at its peak, wire 493,958 um (run 7's route: 487,175 um) and 587,749 vias. ``make part-final part-views`` then wrote the final database, netlist, parasitics, GDS and the three timing views from it (``PART_FINAL_FROM=eco``, now the default), in under three minutes.

The partition's whole sign-off run on that layout (``signoff run signoff/txg_part.toml -j 6 --record``, 937 s, 9.2 GB) ends ``SIGNOFF FAIL txg_part (not signed off): 23 passed; failed: routing, clocks; open: slack, electrical``. Routing and clocks fail only because their pending rows had nothing left under them: the router marker beside bank 1's SRAM is gone, and every clock item passes. The rows are removed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - Runs 7, 9 and 12 (detailed route)
     - Run 14 (first ECO round)
   * - Setup at SS
     - -40.1 ps (4 endpoints)
     - -31.9 ps (5), ``host_rd_tag[1]`` to a staging entry's tag flop behind its hold cells
   * - Hold at SS / TT / FF
     - +5.7 / -18.5 (60) / -37.1 ps (676)
     - -7.2 (6) / -17.4 (20) / -21.6 ps (89)
   * - Clock slew at TT, against 60 ps
     - 94.0 ps (149 pins)
     - 51.4 ps (pass)
   * - Port-register skew, against 47.1 ps
     - 94.7 ps (21 registers)
     - 39.5 ps (pass)
   * - Skew over all clock pins
     - 129.3 ps
     - 80.0 ps
   * - Pins over the slew limit, SS / FF
     - 33 / 0
     - 38 / 31
   * - Router markers, DRC
     - 1, 0
     - 0, 0
   * - Cell area, utilization
     - 7,439.5 um\ :sup:`2`, 57.9%
     - 7,781.2 um\ :sup:`2`, 58.9%

The hold misses are not the ones that the ECO saw before routing (+8.0 ps at SS and FF in a new session). The worst at FF, ``g_entry[4].stored_tag[4]`` to ``g_entry[0].stored_tag[4]/SI``, read +14.4 ps on the detailed route's parasitics and -21.6 ps on the ECO's own: its launching register's clock arrives 30.6 ps earlier (171.7 against 202.3 ps), because the leaf net that the ECO split by place had kept the detailed route's 108 fF wire in the estimate, and its route after the split has 24.7 fF. An estimate before routing cannot see what a clock split does to the clock, so the second round starts from the first round's extracted route.

The slew misses are the write data bus's ``BUFx2`` and ``BUFx3`` buffers, each driving one bit to all four banks (16 nets at SS), and the scan enable's ``BUFx24`` on 84 pins, whose far pins reach 324.1 ps at FF. The ECO's ``repair_design`` counted 17 nets and changed none: in a session whose nets carry extracted parasitics and no estimate it works on wire-load models (``EST-0027``), under which they pass.

Partition: ECO rounds and slew by sizing
----------------------------------------

``mk/part.mk`` now makes the ECO in rounds: ``eco`` from the detailed route and ``eco2`` from ``eco``'s route, each from the parasitics of the route before it (``flow/part/extract.tcl`` takes ``EXTRACT_FROM``, ``flow/part/eco.tcl`` takes ``ECO_FROM`` and ``ECO_NAME``), and ``make part-eco2`` builds both. A new procedure, ``size_slew_drivers`` in ``flow/common/eco_repair.tcl``, follows ``repair_design`` in each round: every driver of a signal net with a pin over the slew limit takes the next larger drive of its own cell, and where it has the largest already, a ``BUFx8`` at the over-limit pins' centre drives them. It keeps each net's extracted wire, so the session's timing stays a reading of the layout.

A second round was first run from run 14's first round, in a build folder of its own (``build-pe``) at commit ``685810e``. A new session on its database, before routing, with the first round's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Hold at SS / TT / FF (ps)
     - Pins over the slew limit, SS / FF
   * - First round's route (sign-off's figures)
     - -31.9
     - -7.2 / -17.4 / -21.6
     - 38 / 31
   * - Second round, before routing: 4 clock leaves split, 16 drivers resized and one buffer at the scan enable's far pins, 11 cells resized for setup, 1,012 hold cells in four rounds
     - +10.9
     - +15.2 / +11.4 / +6.9
     - 0 / 0

1,040 cells were new or changed, with 52,312 locked while they were legalized. Its detailed route was started beside the top's, and stopped after seven minutes since the two together would have needed more than the machine's 47 GB (the top's route peaks at 31.5 GB, the partition's at 24.1 GB).

Top: an incremental ECO, and cells on the stream ports' wires
-------------------------------------------------------------

Run 11's top ECO routed every net again from a new global route, which in run 13 lengthened the wire from ``u_part0/tx_tkeep[3]`` to its port (setup -65.0 ps). ``flow/top/eco.tcl`` now works as the partition's does: the global router starts from the kept guides, only the new and changed cells are legalized (the others locked, with the free rows and fences of every other legalization), only their nets get a new global route, and ``flow/top/eco_route.tcl`` then routes every net along the guides (``flow/common/reroute.tcl``). The legalization and the changed nets' global route are now procedures shared by both levels (``legalize_changed_cells``, ``route_changed_nets``). Three changes in the repairs:

- An early port register's leaf gets a chain of ``BUFx4``, one for each 25 ps by which its earliest register leads the mean by more than 15 ps. One buffer, as in run 11, moved the earliest register by 11 ps.
- Hold cells may stand behind long wires where setup slack is at least 150 ps (``-slow_setup 150``, as in the partition). Without it, 18 scan hops whose input had 70 to 80 ps of slew at SS kept their misses, the worst at -54.8 ps at SS.
- ``size_slew_drivers`` follows ``repair_design``.

The worst output path of runs 12 and 13, ``tx0_tkeep[3]``, had a hold buffer 132 um from both its pins, on the far side of the partition: the stream ports' columns at the die's edges are fences, and a hold buffer that the repair put over the partition, being in no group, could not move into the column, so the nearest free rows were across the partition. Another, on ``tx0_tlast``, had gone the same way. ``join_port_chains`` (``flow/top/fences.tcl``) now puts each cell on a stream port's wire, from the port through cells of one input and one output to the partition's pin, into the port's column before every legalization. On run 12's routed top it found those two. The rebuilt top below had none to move: its partition views ask for fewer hold buffers at the ports.

On run 12's routed top, kept in a build folder of its own (``build-te``), with run 12's partition views, the ECO took 151 s: 10 clock leaves with early port registers got 2 or 3 buffers each, and 2,205 cells were new or changed, 2,052 of them hold cells. A new session on its database before routing, against the detailed route's own parasitics (the in-session figures after ``insert_buffer`` are again no reading: -1,536.3 ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12's route
     - After the ECO, before routing
   * - Setup at SS
     - -45.0 ps (TNS -1,367.3 ps)
     - -24.2 ps (TNS -201.9 ps; the worst are ``tx1_tready`` and ``tx3_tready`` into their partitions, and clock gates' enables in the host router)
   * - Hold at SS / FF
     - +7.3 / -43.3 ps
     - +9.9 / -0.6 ps

That ECO was not routed: the top was rebuilt instead, on the partition's new views.

Top: rebuilt on the first ECO round's partition views
------------------------------------------------------

``make top`` (from synthesis, since the partition's views changed) on the views of the partition's first ECO round, with ``TOP_FINAL_FROM=eco_route`` (now the default), at commit ``23e7a8c`` for the stages up to the detailed route and ``e64e61e`` for the ECO and what follows. Every stage on the same thread counts as run 12:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 14
     - Run 12
   * - Placement
     - 426 s
     - 711 s
   * - Clock tree
     - 5,540 hold buffers, 342 s
     - 5,651 hold buffers, 739 s
   * - Global route and repair
     - no overflow, 1,016,384 um; setup -26.1 ps (TNS -766.1 ps), hold +8.2 ps at SS and +2.9 ps at FF; 723 more hold buffers; 515 s
     - setup -129.2 ps (TNS -1,194.9 ps), hold +9.4 ps at SS and -8.0 ps at FF; 482 more; 45 minutes
   * - Clock at the partitions' pins, SS / FF
     - 255.2 to 269.5 ps / 157.6 to 176.4 ps
     - 295.7 to 317.6 ps / 186.4 to 191.5 ps
   * - Detailed route
     - no marker in 12 passes, 923,363 um, 4,018 s, 31.5 GB
     - no marker in 17 passes, 4,911 s, 30.7 GB

The partition's own hold cells, at its inputs since its ECO, leave the top's hold repair less to do at the partition pins: the global-route stage took a fifth of run 12's time. The worst path at global route is no longer the stream output.

The ECO on the detailed route (105.6 s): 6 clock leaves with early port registers got 1 to 3 buffers, 1,289 hold cells went in over three rounds, and 1,335 cells were new or changed, with 46,104 locked. In its own session (these figures are sane this time):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Hold at SS / FF (ps)
   * - Before the ECO (the detailed route, extracted)
     - -47.6 (TNS -313.1)
     - -25.0 / -27.7
   * - Slew and setup repair
     - -10.5
     - -26.6 / -27.7
   * - Hold cells
     - -10.5
     - +10.9 / +10.0

A new session on the ECO's database read -9.3 ps of setup and +10.9 / +9.1 ps of hold at SS and FF before routing. Its route (``make top-eco-route``, twelve threads) took 47,333 wires off and converged to no marker in 12 passes (25,334 markers after the first): 3,985 s, 31.9 GB, 925,917 um. The final stage's own extraction (``build/top/final/corners.rpt``): setup -6.8 ps at SS (TNS -43.6 ps), hold +15.7 ps at SS and -2.0 ps at FF (one endpoint).

Partition: the second round, routed (not used)
----------------------------------------------

The second round of ``build-pe`` (above) was routed once the top's routes were done: ``flow/part/eco_route.tcl`` at commit ``e64e61e``, twelve threads, no marker after eight passes, 2,215 s, 23.7 GB, 495,610 um. Its final stage and GDS were made by hand from it (``FINAL_FROM=eco2``), and ``signoff run signoff/txg_part.toml -j 8`` ran on it in that folder, without ``--record`` (794 s; DRC, routing and clocks pass, the last two failing only on that folder's stale pending rows):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - First round (run 14's partition)
     - Second round
   * - Setup at SS
     - -31.9 ps (5 endpoints)
     - +6.2 ps
   * - Hold at SS / TT / FF
     - -7.2 (6) / -17.4 (20) / -21.6 ps (89)
     - -73.5 (42) / -50.3 (38) / -37.7 ps (30)
   * - Pins over the slew limit, SS / FF
     - 38 / 31
     - 3 / 0 (the worst ``_40758_/A2``, 349.1 ps)
   * - Skew over all clock pins, port-register skew
     - 80.0 ps, 39.5 ps
     - 147.4 ps, 29.9 ps
   * - Router markers, DRC, cell area
     - 0, 0, 7,781.2 um\ :sup:`2`
     - 0, 0, 7,856.4 um\ :sup:`2`

Setup and slew came out as the estimate said; hold did not. The worst path, ``u_tag_table.g_tag[16].stored[20]`` to ``g_tag[19].stored[20]/SI``, is a scan hop between two tags' registers, and the capture register's clock now passes through ``clkbuf_0_u_tag_table.g_tag[19].read_clock_split``, the buffer that the round's clock split put on that read clock: 410.9 ps at SS at its output against 262.8 ps at the launching tag's matching buffer. The estimate before routing gave the split net no wire and the old net its old one, so the clock's new lateness was not seen by the hold repair. A clock split belongs in the first round only, or its nets need an estimate before the hold repair; neither is in the flow yet. The second round is not used, and the partition's final layout stays the first round's.

Top: whole sign-off, flat timing, clock report and scan shift
-------------------------------------------------------------

``signoff run signoff/txg_top.toml -j 6 --record`` on the rebuilt top (3,089 s, 13.5 GB; DRC 3,078 s of it, on 368 of the die's 1,836 windows) ends ``SIGNOFF FAIL txg_top (not signed off): 24 passed; failed: clocks; open: slack, electrical, levels, goals``. Clocks fails only because its pending row had nothing left under it: port-register skew is 35.9 ps against 47.1 at every corner, and the row is removed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - Run 13 (run 12's layout)
     - Run 14
   * - Setup at SS
     - -45.0 ps (99 endpoints), -43.0 ps on ``tx0_tkeep[3]``
     - -7.0 ps (15 endpoints, ``host_rvalid`` and ``host_rid`` to the host router's clock gate enables)
   * - Hold at SS / TT / FF
     - +4.3 / -3.3 / -19.5 ps (27)
     - +15.2 / +10.5 / -1.3 ps (1, ``host_rdata[224]`` to its read buffer register)
   * - Pins over the slew limit at SS
     - 40 (the worst 404.7 ps)
     - 2 (321.2 ps)
   * - Port-register skew at SS
     - 94.2 ps
     - 35.9 ps
   * - IR drop, VDD / VSS
     - 1.53% / 1.64%
     - 1.53% / 1.66%
   * - Levels, goals
     - open (the partition's run; bench stream rate 0.855)
     - open (the same)

``make flat-timing`` on both levels' run-14 sign-off netlists and parasitics (``build/flat/flat_timing.txt``) fails: setup -6.98 ps at SS (19 endpoints: the top's own, and each partition's ``write_select[3]`` to bank 0's write data at -5.78 ps, which passes in the partition's own run), hold -7.24 ps at SS (20) and -21.62 ps at FF (398, the partitions' scan hops, four copies of the partition's own misses and a few more); setup at FF and the parasitics item pass. Run 12 gave -50.1 ps and -38.1 ps (2,509 endpoints).

``make clock-report`` (``build/flat/clock_report.txt``) fails at SS alone:

.. list-table::
   :header-rows: 1

   * - Figure (``core_clk``, flat over 48,178 register and 32 SRAM clock pins)
     - SS
     - TT
     - FF
     - Run 13 (SS, TT, FF)
   * - Insertion, against 600 ps
     - 641.2 ps (miss)
     - 491.8 ps
     - 408.5 ps
     - 757.5, 578.8, 479.7 ps
   * - Skew, against 100 ps
     - 127.0 ps (miss)
     - 94.5 ps
     - 79.6 ps
     - 189.7, 143.2, 118.6 ps

The latest pin at SS is a spine register of the host router's read buffer (641.2 ps) and the earliest a partition's aligner register (514.3 ps). Port clock latency is within -7.9 to +8.0 ps of each partition's budget, hold buffers are 4.44% of the cell area and SLVT cells 7.96% of 256,779: all pass. ``make scan-shift-top`` (484 s) and ``make scan-shift-part`` (62 s) pass on run 14's netlists, 44 and 8 chains; the partition's run needed ``mk/scan_shift.mk`` to read the stitch stage's log under the name that the flow has written since the stages were rebuilt by content.

What is left
------------

- Partition: hold at every corner and slew, after the first round. The second round shows that setup and slew close by sizing on the extracted wire; its hold repair needs the clock as the round leaves it, so the split has to stay in the first round or be estimated.
- Top: setup -7.0 ps on the host router's clock gate enables and read data, one hold endpoint, two slew pins: a second ECO round on the top's route.
- Flat insertion delay (641.2 ps at SS) and skew (127.0 ps at SS).
- ``make signoff`` from a clean checkout to its end, which the flow at this commit would rebuild from the partition's first ECO round.
