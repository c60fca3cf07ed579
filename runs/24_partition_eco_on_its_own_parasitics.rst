Run 24: the partition's ECO rounds on their own parasitics
===========================================================

Run 23 rebuilt the partition of the new RTL up to its second ECO round, whose route did not converge (209 markers after seventeen iterations) and was stopped. This run traced the cause, mended the first round's order, built the partition to its final stage, views and sign-off, and started the top.

Why the second route did not converge
-------------------------------------

The second round's 621 hold cells stood in the partition's west column, between the die's edge and the first SRAM column, where the SRAMs' pins face the logic: 195 of them in the strip of 8 by 40 um west of ``u_bank0_low``. After the first round that column was already full: in 5 um bins, 92 to 105% of the free area was taken by cells (the bins' edges count a cell in the bin where it starts), against at most 77% in 10 um bins after the detailed route. The first round had put in 8,936 hold cells in six rounds of at most 4,000 each.

At the detailed route's parasitics, 731 endpoints missed hold at FF (403 scan inputs, 224 SRAM inputs, 104 data inputs; worst -46.4 ps), and more than 4,000 had less than the ECO's 8 ps of margin. The first round split 35 clock leaves by place before it repaired, and the new nets had no extracted wire in that session: the split tag-table read clocks read 26 ps early at SS (276 ps against 302 before the split, and 318 ps once the round's route was extracted), the flops behind them launched early, and the endpoints that missed hold rose from 731 to 3,219 (a session of ``flow/part/eco.tcl``'s first steps on the detailed route, in ``build/exp``). The hold repair then worked on that reading.

Change
------

``flow/part/eco.tcl`` now repairs slew, setup and hold first and splits the clock leaves after, so that the repairs read only extracted wires; the second round repairs what the split changed, on its own extraction. The rest of the round is as before.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 23
     - Run 24
   * - first round: hold cells (rounds)
     - 8,936 (6)
     - 4,794 (5: 4,000, 580, 171, 39, 1)
   * - first round: cells new or changed
     - 9,044
     - 4,856
   * - first round: route
     - 3,519 s, no marker
     - 2,518 s, 1 marker (M2 spacing at the east edge of ``u_bank2_low``, net ``net4131``)
   * - fullest 5 um bins of the west column after the first round
     - 92 to 105%
     - 81 to 98%
   * - second round: before it, setup and hold
     - -68.62 ps, -26.56 ps
     - -13.72 ps, -19.60 ps
   * - second round: hold cells
     - 621
     - 842 (757, 70, 15)
   * - second round: route
     - stopped after about 6,150 s at 209 markers
     - 3,051 s, the same 1 marker

The router kept the one marker from its sixth iteration to its last (the sixty-fourth) in both routes. ``net4131`` runs from a placement buffer west of ``u_bank2_low`` over the SRAM to a hold cell of the first round in the channel east of it, and the marker is its M2 drop at the SRAM's edge.

First sign-off of the partition
-------------------------------

``signoff run signoff/txg_part.toml -j 4`` on the second round's route with its slew swaps (``PART_FINAL_FROM=eco2_slew``, about 2,000 s) ended ``SIGNOFF FAIL txg_part (not signed off): 24 passed; failed: routing, slack, electrical, record``:

- routing: the one M2 spacing marker of ``net4131`` at (99.672, 251.055) um;
- slack: hold -0.6 ps at FF on two endpoints, from ``host_rd_data[156]`` to a staging entry's flop (the ECO's own extraction, one set of rules at both corners, read them above 3 ps);
- electrical: 8 pins over the 320 ps slew limit at SS (5 at TT and FF), the worst 374.5 ps at the input of a second-round hold cell at the end of a long wire;
- record: the figures moved from run 18's (rate 0.999 and 1.000 against 0.855 and 0.746, cell area 7,702.6 against 7,884 um2, power 73.7 against 72.0 mW), as a new layout of new RTL does.

Every other check passed, drc and lvs among them. Setup was +8.6 ps at SS.

A third round
-------------

A third round (``make part-eco3``) runs the same session on the extraction of the slew swaps' database (``eco2_slew``). Before it, on that extraction, setup read +8.55 ps and hold +4.97 ps; it resized 8 drivers over the slew limit (in three rounds of 3, 3 and 2) and put in 92 hold cells (83 and 9), 96 cells new or changed, after which setup read +15.73 ps and hold +8.02 ps on the estimates.

Its route was first tried with only the changed nets routed (183 nets, every other wire kept, ``build/exp``): the router stopped after its first pass on DRT-1231 (a pin of ``u_tag_table.g_tag[4].stored[4]`` without an access point), the wires of 185 nets around that pin were taken off, and the second attempt ended at 585 markers. That route is not kept. ``flow/part/eco_marker_route.tcl`` now routes every net again along the kept guides, as the rounds before, after the nets at the second route's markers get a new global route. It took 2,915 s on 12 threads: 19,141 markers after the first pass, 89 after the fourth, 1 from the eighth to the last. The one left is the same M2 spacing at the east edge of ``u_bank2_low`` on ``net4131``, so the new global route did not move it.

After the third round the partition has 8,756 hold cells (``holdN``, ``hold_fix_R_N`` and ``HB*``, by the clock report's rule) of 638.3 um2, 8.28% of its 7,709.5 um2 of standard cells (a session in ``build/exp`` with the clock report's rule, on ``build/part/final/txg_part.odb``). The share over the whole design, with the top's own cells, is for the clock report on the top's final netlist.

Sign-off of the third round
---------------------------

``make part-final part-views``, then ``signoff run signoff/txg_part.toml -j 4 --record`` (2,087 s, beside the top's stages and CI) ended ``SIGNOFF FAIL txg_part (not signed off): 25 passed; failed: routing, electrical``:

- slack passed: setup +14.7 ps, hold +1.1 ps (the worst over the corners and modes);
- routing: the same M2 spacing marker of ``net4131``;
- electrical: 8 pins over the 320 ps slew limit at SS, 3 at TT and 7 at FF, the worst 346.6 ps at ``hold_fix_2_32415123/A`` and 340.9 ps at ``_39317_/A2`` (374.5 and 369.0 ps before the round). The round resized their drivers, which are now at their largest drive; ``size_slew_drivers`` puts a buffer at the far pins only where a driver has no larger size, and a net over the limit after that stays for the next round.

The figures went into ``runs/signoff.csv``: rate 0.999 and 1.000, 39,692 cells after synthesis, 7,709.5 um2 of standard cells, 487,164 um of wire, 73.7 mW at TT on the bench's workload. drc, lvs, ir, power, the bench, coverage and the mutants passed.

Hold at +1.1 ps leaves less than the 4 to 6 ps by which a partition's hold can read worse in flat timing than alone, so flat timing may miss inside the partitions.

The marker is left for the next run: the router kept it from the sixth iteration to the last in three full routes, and a new global route of the net did not move it. A routing blockage on M2 along that stretch of the SRAM's edge, or a new place for the net's hold cell, are the next things to try.

The top
-------

The top was started from synthesis on the second round's views while the third round ran: global route with no overflow (18.7% of the resource, 1,028,824 um), setup -10.46 ps and hold -11.60 ps before repair, -1.31 ps and +5.62 ps after. Its detailed route ran beside the third round's first route, and with the two routers at 23 GB each the machine had 2 GB left, so the top's route was stopped after ten minutes. The third round changed all three partition views, so the top was started again from synthesis on them.

On the third round's views (``make top-global-route``): synthesis, floorplan, placement 554 s, tree 467 s (setup -102.98 ps and hold -51.59 ps at the tree stage's report, before its repair), global route 764 s with no overflow (18.46% of the resource, 1,015,807 um), setup -13.31 ps and hold -13.48 ps before repair, -3.85 ps (4 endpoints, TNS -8.25 ps) and +6.76 ps after. The top's detailed route starts from there.

Not run here
------------

The partition's marker and slew misses are not mended. The top's detailed route and its five ECO rounds, its sign-off, flat timing, the clock report (with the hold-buffer share over the whole design) and the scan shift simulations of both levels are not run on this RTL. Whether the top's ECO rounds repair hold after clock edits made in the same session, as the partition's first round did before this run, was not traced.
