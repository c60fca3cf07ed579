Run 12: both levels rebuilt from the repository, and the top's pins, grid and long wires
=======================================================================================

The build folder of runs 7 to 11 was lost with its machine, so both levels were built again from the committed files with ``make``. The partition's flow was left as it was, and it reproduced run 7 at every stage read. Two changes to the partition's tree and hold repair were tried beside it and are not used. The top was built with three changes: its clock and reset pins on M5 tracks, repeaters on long wires at placement, and the grid of run 11 with M7 to M9 straps.

Partition: run 7 again
----------------------

``make part-route`` and then ``make part-final part-views``, with the detailed route on eight threads as in run 7. Each figure below equals run 7's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 39,918 cells, 16,830.8 um\ :sup:`2` with the SRAMs
   * - Clock tree and repair
     - mean clock arrival of the 2,599 ungated registers 352.5 ps at SS (placement parasitics), 3,997 hold buffers
   * - Global route, before repair
     - setup -146.64 ps, hold -50.43 ps at SS
   * - Global route, after repair
     - setup -16.86 ps (TNS -31.17 ps), hold +7.13 ps; 222 slew buffers in 124 nets, 50 cells resized, 4 hold buffers
   * - Detailed route, first pass
     - 18,067 markers
   * - Detailed route
     - 4,803 s on eight threads, peak 21.3 GB; markers after each pass 18,067, 2,832, 2,043, 74, 8, 7, 7, then 1 for the remaining passes
   * - Final stage and views
     - the layout picture is byte for byte run 7's (``runs/txg_part_route.png``)

Its whole sign-off run (``signoff run signoff/txg_part.toml -j 6``, 21 minutes) gives run 9's figures: setup -40.103 ps, hold -37.141 ps, 70.096 mW, 487,170 um of wire; port-register skew 94.7 ps at SS (21 of 4,989 port registers), clock slew 94.0 ps at TT on 149 pins and the one M2 marker beside bank 1's north SRAM. It ends ``SIGNOFF OPEN txg_part (not signed off): 24 passed; open: routing, slack, clocks, electrical``. The run was not recorded, since ``runs/signoff.csv`` already holds these figures.

Partition: tree split and hold at FF before routing (not used)
--------------------------------------------------------------

Sign-off of run 7 fails on hold at TT and FF, since the flow repairs hold at SS alone, and on clock slew and port-register skew, which run 9's ECO cured by splitting clock nets by place. Both were tried before routing, from run 7's placement, each through global route and its repair. ``flow/common/clock_split.tcl`` is the ECO's split, now shared; after the tree, on placement parasitics, it split 81 or 82 nets at 40 ps of clock-pin slew and 20 ps of branch wire (the tag table's read clocks, ten stream input entries' branches and six leaves of the ungated registers). Before the split, the worst clock-pin slew was 71.2 ps and the 99th percentile 62.4 ps (third row's run).

.. list-table::
   :header-rows: 1

   * - Variant
     - Hold buffers after the tree
     - Global route before repair: setup, hold (ps); slew pins
     - After repair: setup, hold (ps)
   * - Run 7's flow
     - 3,997
     - -146.6, -50.4; 373
     - -16.9, +7.1
   * - Split, hold at SS
     - 3,967
     - -378.9, -54.4; 820
     - -37.8, -26.3 (553 hold buffers)
   * - Split, hold at SS and FF
     - 7,028 (not all repaired)
     - -575.6, -60.4; 1,038
     - -325.0, -29.3 (1,292 hold buffers)
   * - As above, hold repair within 20 ps of setup margin and slew repaired after it
     - 9,625 (not all repaired)
     - -575.6, -60.4; 1,038
     - -110.2, -22.4; 82 slew pins

Hold in the last two rows is the worse of SS and FF. The worst paths of every variant are the write selects of the staging stores into the far banks' write data, where one buffer drives the bit muxes of a whole bank. With the split, the global route's estimate of those nets reached 1.3 ns of slew before repair, and with hold at FF the resizer put ``BUFx2`` hold buffers in front of them (the SRAM's inputs need 50 ps of hold at every corner, and its view is typical only): after the hold repair of the third row setup fell from -56.8 to -325.0 ps, with 1,120 ps of slew on one mux input. None of the three is better than run 7's flow at global route, so the flow is unchanged and these were not routed. The scripts were copies of ``flow/part/cts.tcl`` and ``flow/part/global_route.tcl`` with the changes above, run in ``build/pexp0`` to ``build/pexp3``; the copy of run 7's flow (``build/pexp0``) gave run 7's figures to the digit.

Top: long wires judged at global route
--------------------------------------

The top's flow now places ``core_clk`` and ``core_rst_n`` on their nearest M5 tracks at the floorplan (the ECO of run 11 moved them there on the routed database, 12 nm east), builds the grid of run 11 from the floorplan on, and puts repeaters on wires over 120 um at placement (``repair_design -max_wire_length``). Run 10's extraction gave up to 1.27 ns of slew on the spine's long nets to the far partitions, which the placement and global-route estimates had kept within the limit. The repeaters were judged at global route against a run without them, both on the provisional partition views that the top's flow builds from the partition's floorplan (``build/top_prov`` and ``build/top_provb``), while the partition was routed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Repeaters over 120 um
     - Without
   * - Buffers from placement's ``repair_design``
     - 4,143 in 1,997 nets
     - 1,205 in 726 nets
   * - Hold buffers after the tree
     - 8,247
     - 8,341
   * - Global route: time, overflow, wire length
     - 6 min 16 s, none, 1,053,627 um
     - 8 min 8 s, none, 1,029,006 um
   * - M7 usage
     - 10.0%
     - 14.1%
   * - Slew pins found by repair at global route
     - 0
     - 165
   * - After repair at SS: setup (TNS), hold (ps)
     - -33.3 (-1,601), +8.2
     - -26.5 (-1,169), +8.8

The repeaters cost 7 ps of estimated setup and route faster, with fewer long nets on M7. The estimates cannot show the extracted slew that they are for, so they stay in the flow, and the routed top's sign-off judges them.

Top with the partition's views
------------------------------

Once the partition's views were written, ``make top-global-route`` built the top with them:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 12
     - Run 9 (the same spine, run 7's views)
   * - Placement
     - 4,488 buffers in 2,300 nets, 711 s
     -
   * - Clock tree
     - 5,651 hold buffers, 739 s
     -
   * - Global route
     - no overflow, 1,047,909 um, 6 min 13 s; M7 at 9.5%
     - no overflow
   * - After repair at global route
     - setup -129.2 ps (TNS -1,194.9 ps, 89 endpoints), hold +9.4 ps at SS and -8.0 ps at FF (4 endpoints); 6,133 hold buffers; 45 minutes in all
     - setup -50.0 ps (TNS -3,424 ps, 146 endpoints), hold +8.1 ps at SS and -3.8 ps at FF; 1,398 hold buffers; 31 minutes
   * - Clock at the partitions' pins, SS / FF
     - 295.7 to 317.6 ps / 186.4 to 191.5 ps
     - 330 to 339 ps / 202 to 219 ps

The worst path is new: ``u_part0/tx_tkeep[3]`` to its stream port, through three ``BUFx2`` hold buffers that the hold repair put between the partition's pin and the port, the first driving the 49.7 fF wire from the pin (285 ps at SS). The output's budget is taken from a spine register's clock (780.8 ps at SS), and the partition's pin switches at 801.7 ps, so the path has 517 ps for its wire and buffers, and its three hold buffers take 603 ps of it. TNS is a third of run 9's.

``make top-detail-route`` on twelve threads took 4,911 s with a peak of 30.7 GB and converged to no marker in 17 passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5, 6
     - 7 to 13
     - 14, 15
     - 16
   * - Markers
     - 27,350
     - 6,306
     - 5,620
     - 360
     - 78
     - 8
     - 1
     - 2
     - 0

``make top-final top-gds TOP_FINAL_FROM=detail_route`` then wrote the final database from the detailed route, without the ECO stage. On its own extraction (``build/top/final/corners.rpt``), against run 10's final stage:

.. list-table::
   :header-rows: 1

   * - Corner
     - Run 12 setup WNS / TNS (ps)
     - Run 12 hold WNS / TNS (ps)
     - Run 10 setup, hold WNS (ps)
   * - SS
     - -45.0 / -1,239.7
     - +5.3 / 0
     - -59.7, -8.5
   * - FF
     - +145.5 / 0
     - -19.5 / -143.8
     - +129.6, -24.2

The tree reaches the partition clock pins at 272.2 to 312.8 ps at SS (179.4 to 188.3 ps at FF). The picture is ``txg_top_route.png``.

Top sign-off
------------

``signoff run signoff/txg_top.toml -j 8 --out build/signoff/txg_top --only`` every check but bench, coverage and mutants (which look at the RTL alone, and pass in CI on the same RTL) and DRC, which ran beside it in a run of its own (``--only drc --out build/signoff/txg_top_drc``). The verdict lines as the tool printed them:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 12
     - Run 10
   * - lock, size, equiv, structure, design, crossings, rtl, placement, gatesim, grid, lvs (metal traced to the cells' pins), macros, power, parasitics, corners
     - pass
     - pass, but structure (36 constant outputs, 7 unread inputs) and crossings (82 crossings), which had no entries yet
   * - ir
     - VDD 1.53% (10.7 mV worst), VSS 1.64% (11.5 mV) from the 77 and 70 bump points; the check reads FAIL only because the pending row for the old drop no longer holds, and the row is now removed
     - 8.04% and 5.91% (fail)
   * - electrical
     - 40 pins over the 320 ps slew limit at SS, the worst ``hold34731/A`` at 404.7 ps (a hold buffer on the wire from ``u_part0/tx_tkeep[3]``), 1 at TT (328.1 ps)
     - 707 at SS (worst 576 ps), 15 at TT
   * - slack
     - setup -45.0 ps at SS (99 of 25,820 endpoints, by 1.249 ns in all; the worst ``u_spine.u_core_handshake.access_address[6]`` to ``_42466_/D``), output setup -43.0 ps on ``tx0_tkeep[3]`` (2 of 1,405); hold at SS passes, -3.3 ps at TT (3 endpoints) and -19.5 ps at FF (27), scan hops in the device arbiter and router
     - setup -59.9 ps (126), hold -8.5 ps at SS, -9.9 at TT (27), -24.2 at FF (286)
   * - routing, sdc, constrained, exceptions
     - pass
     - pass (routing), sdc, constrained and exceptions as here
   * - clocks
     - clock slew passes; port-register skew 94.2 ps at SS against 47 (53 of 8,688 port registers, the earliest ``u_spine.u_dev_router.gen_part[0].u_buffer.slot_slack[1][0]`` at 592.8 ps against a mean of 687.0 ps) and 49.1 ps at TT (6)
     - port-register skew 59.6 ps at SS (57)
   * - levels
     - open: the partition's own run is OPEN
     - the same
   * - goals
     - error: the run left out the bench, which measures the figure that the goal bounds
     - open, 0.855 against 0.9

The run ended ``SIGNOFF FAIL txg_top (not signed off): 19 passed; failed: ir; open: slack, clocks, electrical, levels, goals``; ir fails only on the stale pending row, and goals only because the bench was left out of this run. ``make flat-timing FLAT_THREADS=8`` on both levels' sign-off netlists and parasitics (``build/flat/timing``) ended ``verdict FAIL (3 failed: func/SS setup, func/FF hold, shift/FF hold)``:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps), endpoints
     - Hold WNS (ps), endpoints
   * - func/SS
     - -50.14, 118
     - +4.31, 0
   * - func/FF
     - +145.77, 0
     - -38.09, 2,509
   * - shift/SS
     - +4,270.73, 0
     - +4.31, 0
   * - shift/FF
     - +4,458.78, 0
     - -38.09, 2,509

The worst setup path runs from ``u_part0``'s ``tx_tkeep[3]`` register to its stream port (-50.14 ps), then come the spine's core handshake addresses (-44.96 ps, as in the top's own run) and each partition's write selects into its far bank (-40.10 ps, as in the partition's own run). Run 10's flat setup was -168.8 ps on 1,194 endpoints, across the partition boundary. The FF hold misses are the partitions' own (-37.1 ps alone). The DRC run (``build/signoff/txg_top_drc``, 2,578 s) found no marker on the 368 of 1,836 windows that the deck ran on (272,761 markers lie in rules that stock blocks break too, and are not judged); its check reads FAIL only because the pending row for run 10's four M5 markers no longer holds, and that row is now removed. The clock report and the scan shift simulation on this layout had not finished when this record was written, and are not judged here; the README's insertion delay and flat skew are still run 10's.
