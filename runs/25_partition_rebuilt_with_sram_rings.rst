Run 25: the partition built again, with routing rings around the SRAMs and slew sized with margin
=================================================================================================

The build folder of run 24 did not survive a change of machine, so the partition of run 23's RTL was built again from synthesis (``make part-views``). Since every stage ran anew, the changes below went in before their stages ran, and the build is what ``make`` gives from the committed files.

Changes
-------

- ``flow/part/global_route.tcl`` puts an obstruction on M2 and M3, 0.2 um wide, around each of the eight SRAMs, inside their 2 um placement halo where no cell or rail stands. The SRAMs' pins are on M4 and stay open. Run 24 kept one M2 spacing marker at the east edge of ``u_bank2_low`` through three full routes.
- The ECO rounds size slew drivers against 300 ps (the limit is 320 ps) in up to eight rounds, so that a driver at its largest drive then gets a buffer at its far pins (``size_slew_drivers`` does that only when no larger drive is left), and the slew swaps use the same 300 ps. Run 24 left 8 pins at up to 346.6 ps at SS behind drivers that its three rounds had sized.
- One copy of the scan stitch's net edits (``flow/common/scan_nets.tcl``), of the centre of a set of pins (``pins_centre``), and of the partition's ECO route (``flow/part/eco_route.tcl`` takes ``ECO_MARKERS`` for the third round).

The stages
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 25
   * - synthesis, floorplan, placement, tree
     - 56 s, 7 s (power grid 44 s), global placement, 32 s, 76 s
   * - global route
     - 294 s, no overflow, 581,535 um
   * - detailed route
     - 3,740 s, 0 markers, 485,431 um
   * - first round: before it, setup and hold
     - +7.66 ps, -62.33 ps
   * - first round: slew sizing
     - 8 rounds: 83 drivers resized, 4 buffers at far pins (65, 9, 5, 3, 2, 1, 1, 0 drivers over 300 ps)
   * - first round: hold cells (rounds)
     - 6,168 (4,000, 1,419, 414, 230, 92, 13)
   * - first round: clock leaves split, cells new or changed
     - 39, 6,274
   * - first round: route
     - 2,138 s, 0 markers
   * - second round: before it, setup and hold
     - -261.02 ps, -15.40 ps
   * - second round: slew sizing, hold cells, cells new or changed
     - 98 drivers resized and 3 buffers in 8 rounds; 737 hold cells (707, 26, 4); 917
   * - second round: route
     - 2,084 s, 0 markers
   * - slew swaps (300 ps)
     - 5 drivers to SLVT, none left over 300 ps; 1 cell on a setup miss to SLVT
   * - third round: before it, setup and hold
     - +2.69 ps, -12.79 ps
   * - third round: slew sizing, hold cells, cells new or changed
     - none over 300 ps; 62 hold cells (53, 7, 2); 88
   * - third round: route
     - 2,121 s, 0 markers (no marker net to route again)

No route left a marker: the rings took away the one that run 24 kept.

The second round's -261.02 ps was a real reading of the first round's route (a session in ``build/exp`` on ``eco.odb`` and its extraction): the first round had put a hold cell at the end of a long wire, behind a BUFx2 driving 59 fF with 251.5 ps of slew, and the HB2xp67 took 455.5 ps there, ahead of four more hold cells into the SRAM's write data pin ``wd_in[66]`` of ``u_bank1_low``. The hold repair takes a pin over its 60 ps slew bound where the setup slack is 150 ps or more (``-slow_setup``), and its estimate of the cell's delay does not foresee that slew. The second round's sizing mended the path (+10.27 ps after it), but the pattern stands.

After each round's repairs the session's own timing report read setup near -1,070 ps (first round -1,075.43, second -1,112.19, third -1,068.53 ps). A new session on the third round's database before its route (``eco3_placed.odb``) with the same parasitics read +11.05 ps, the same as the round's reading before legalization, so those figures are the timer's incremental update in that session and not the design; the rounds' scripts do not yet force a full update before that report.

Sign-off of the third round
---------------------------

``make part-final part-views``, then ``signoff run signoff/txg_part.toml -j 4 --record`` (about 1,400 s, beside the top's stages) ended ``SIGNOFF FAIL txg_part (not signed off): 25 passed; failed: clocks, electrical``:

- routing and drc passed: no marker;
- slack passed: setup +5.76 ps, hold +2.39 ps (the worst over the corners and modes);
- electrical: 21 pins over the 320 ps slew limit at FF (none at SS), the worst 334.8 ps at ``_39396_/A1``. All 21 are loads of ``net6077``, which a BUFx12f (SLVT) drives to 73 OA22x2 inputs. The driver's own output slew is 38 ps; the rest is the wire, so a larger drive does not mend it. On the second round's extraction the same pin read 294.6 ps, under the 300 ps target, and after the third round's route 334.8 ps with 2% more wire capacitance on the net: the router's new wire moved the far pins' slew by 14%, more than the 20 ps margin;
- clocks: the port skew at SS was 47.9 ps against at most 47.06 ps (5% of the period): 6 of 4,988 port registers, the tag flops ``stored_tag[0]`` to ``[5]`` of ``u_staging.g_stream[0].u_input.g_entry[4]``, behind their entry's clock gate (``ICGx1`` RVT), one tree stage's delay buffer and three levels of the gated tree.

The hold cells are 9.47% of the partition's cell area: 10,192 of 53,238 cells, 743.2 of 7,850.0 um2 (the clock report's rule, in a session in ``build/exp`` on ``build/part/final/txg_part.odb``; run 24: 8,756 cells, 8.28%). The first round put in 6,168 against run 24's 4,794, on a detailed route with a worse hold reading (-62.33 ps against run 24's unrecorded figure); why it differs that much is not traced. The share over the whole design, with the top's cells, needs the top's final netlist.

Its figures (7,850 um2 of standard cells, 499,230 um of wire, 74.1 mW) went into ``runs/signoff.csv``, where the fourth round's sign-off below replaced them.

A fourth round
--------------

``make part-eco4`` (``flow/part/eco_fix.tcl``, 115 s, then ``flow/part/eco_route.tcl``, 2,398 s) on the third round's route and its own extraction (setup +5.76 ps and hold +7.24 ps in the session):

- the six late tag flops (345.5 to 345.8 ps against a mean of 297.7 ps over 4,852 port registers, by the session's own count) had one LVT or RVT cell on their clock path, the entry's gate ``ICGx1_ASAP7_75t_R``, which took the SLVT flavour; none stayed more than 40 ps after the mean, and hold went to +3.64 ps;
- four nets had pins over 300 ps and each got a BUFx8 at those pins' centre: ``net6077`` (31 pins) and three nets of 2 pins; hold went to +1.29 ps;
- setup sizing and 48 hold cells in one round: setup +10.89 ps and hold +8.02 ps in the session; 57 cells new or changed, 125 nets routed again globally;
- the route: 0 markers.

``make part-final part-views`` from it, then ``signoff run signoff/txg_part.toml -j 6 --record`` (about 1,100 s) ended ``SIGNOFF FAIL txg_part (not signed off): 26 passed; failed: electrical``:

- clocks, routing, drc, lvs, slack and every other item passed; slack: setup +1.19 ps, hold +1.15 ps, the worst over the corners and modes;
- electrical: slew over 320 ps on 37 pins at SS, 2 at TT and 42 at FF, the worst 325.0 ps at SS and 333.5 ps at FF at ``_44240_/B2``, on other nets than before. ``_44240_/B2`` is a load of ``net4473``, a BUFx10 (LVT) on 113 loads: on the third round's extraction that pin read 266.1 ps, and after the fourth round's route 333.5 ps, with 20.09 and 20.44 fF of wire. The driver's output slew is 118 ps; the far pins' slew moved by a quarter with 2% more wire capacitance, so the new route put more resistance on the way to them.

So each route of every net moves the far-pin slew of the long, wide nets by 15 to 25%, more than a 20 ps margin, and a round that mends the nets over the limit finds others over it after its own route. Nets with a hundred loads on one driver come from placement's repair, which limits slew and capacitance but not fanout; a fanout limit there, or a slew target at the rounds far enough below the limit for that spread, is for the next build.

The hold cells are 9.51% of the partition's cell area after this round: 10,240 cells, 746.7 of 7,854.2 um2 (the same session as above, on this round's ``final/txg_part.odb``).

The figures went into ``runs/signoff.csv``: rate 0.999 and 1.000, 39,692 cells after synthesis, 7,854.2 um2 of standard cells, 499,070 um of wire, 74.1 mW at TT on the bench's workload. ``runs/txg_part_route.png`` is this round's final layout.

The top
-------

``make top-global-route`` on the third round's views, beside the sign-off: placement 387 s, tree 310 s, global route 671 s with no overflow (1,031,513 um), setup -0.21 ps and hold -11.58 ps before repair, +3.16 ps and +7.45 ps after. The fourth round changed the partition's views, so the top was started again from synthesis on them (``make top-detail-route``) at the end of the run; it had not finished when the run was written up.

Not run here
------------

The partition's slew miss is not mended. The top's detailed route and its five ECO rounds, its sign-off, flat timing, the clock report (with the hold-buffer share over the whole design) and the scan shift simulations of both levels are not run on this RTL. Why the first round put in 6,168 hold cells here against 4,794 in run 24 is not traced.
