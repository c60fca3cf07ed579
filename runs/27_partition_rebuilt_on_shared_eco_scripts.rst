Run 27: the partition built again from synthesis on one shared opening of its ECO rounds
=========================================================================================

The build folder of run 26 did not survive a change of machine, so the partition was built again from synthesis with ``make part-final part-views``, from the committed files, at the thread counts that the scripts set. Before its ECO rounds ran, their scripts were changed so that they share one opening and close and one reader of the slew report (commit ``fc0a6b2``), and the top's scripts so that they share four pieces that they had repeated (commit ``886f0d4``).

Changes
-------

- ``flow/part/eco_open.tcl`` holds what ``eco.tcl``, ``eco_fix.tcl``, ``eco_fanout.tcl`` and ``eco_hold.tcl`` each opened with (corners, database, constraints, clocks, parasitics, the round's report and the start of the incremental global route) and the legalization and guide write that close a round.
- Every report of a round now updates the timer in full first (``report_round_timing``). ``eco.tcl``'s reports had read the session's incremental update, and the first three rounds' report after legalization had read setup near -1,070 ps.
- ``flow/common/slew_report.tcl`` reads the timer's slew violators for ``size_slew_drivers``, the fourth and fifth rounds, the partition's slew swaps, and the top's flavour swaps and ECO rounds.
- In the top: ``report_corners`` (global route and final stage), ``view_clock_tree_paths`` (branch swap and ECO), the ECO's port registers' delay chain through ``branch_delay_chain``, and ``remove_buffer`` (``flow/top/buffer_edit.tcl``; the branch swap's delay buffers and the ECO's hold buffers on setup misses).

A session on the global-routed partition with an empty extraction ran the new opening, the slew reader and the close (0 cells changed) before the rounds ran.

The stages
----------

Every result that the build printed, its run times aside, is the one that runs 25 and 26 recorded, stage for stage, so the scripts' merge changed no result, and the flow repeats on this machine kind at these thread counts:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 27
     - Runs 25 and 26
   * - global route
     - 299 s, 581,535 um
     - 294 s, 581,535 um
   * - detailed route
     - 3,843 s, 0 markers, 485,431 um
     - 3,740 s, 0 markers, 485,431 um
   * - first round: before it, setup and hold; hold cells; cells new or changed
     - +7.66 ps, -62.33 ps; 6,168 (4,000, 1,419, 414, 230, 92, 13); 39 clock leaves split, 6,274
     - the same
   * - first round's route
     - 2,216 s, 0 markers, 500,157 um
     - 2,138 s, 0 markers
   * - second round: before it; slew sizing; hold cells; cells
     - -261.02 ps, -15.40 ps; 98 drivers resized and 3 buffers in 8 rounds; 737 (707, 26, 4); 917
     - the same
   * - second round's route
     - 2,511 s, 0 markers, 499,221 um
     - 2,084 s, 0 markers
   * - slew swaps
     - 5 drivers to SLVT
     - the same
   * - third round: before it; hold cells; cells
     - +2.69 ps, -12.79 ps; 62 (53, 7, 2); 88
     - the same
   * - third round's route
     - 2,554 s, 0 markers, 499,230 um
     - 2,121 s, 499,230 um in sign-off
   * - fourth round: before it; clock cells; slew buffers; after legalization
     - +5.76 ps, +7.24 ps; ``u_entry_gate.u_icg`` of ``g_entry[4]`` to SLVT for 6 late tag flops (345.5 to 345.8 ps, mean 297.7 ps); ``net6077`` (31 pins) and three nets of 2 pins; +10.89 ps, +8.02 ps
     - the same
   * - fourth round's route
     - 2,345 s, 0 markers, 499,069 um
     - 2,398 s, 499,070 um in sign-off
   * - fifth round: before it; groups; after slew sizing; after legalization; cells
     - +1.19 ps, +6.54 ps, 42 pins over the limit; 89 nets in 359 groups; +1.44 ps, +1.84 ps; +13.52 ps, +8.00 ps; 502, 786 nets routed again globally
     - the same
   * - fifth round's route
     - 2,368 s, 0 markers, 498,247 um
     - 1,778 s, 0 markers
   * - sixth round
     - before it +7.41 ps, -5.69 ps; 79 hold cells; after legalization +7.41 ps, +8.00 ps; its route in the same session 1,822 s, 0 markers
     - 79 hold cells, 1,752 s, 0 markers

The routes took up to a fifth longer than in run 25 at the same thread counts. Two CI runs (at nice 10) overlapped the detailed route and the fifth round's route; the second and third rounds' routes, the slowest against run 25, ran alone.

The rounds' timing after legalization
-------------------------------------

With the full update, each round's report after legalization reads:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup (ps)
     - Hold (ps)
     - Run 25's report
   * - first
     - -89.30
     - -35.17
     - -1,075.43
   * - second
     - +10.27
     - +8.01
     - -1,112.19
   * - third
     - +11.05
     - +8.03
     - -1,068.53
   * - fourth
     - +10.89
     - +8.02
     - (full update already)

The second and third rounds now read what their sessions read before legalization, and the third's is the +11.05 ps that run 25 read in a new session on that round's database. The first round's reading is with the 39 split clock leaves' new nets and the hold cells' nets carrying no extracted wire, which the next round's extraction gives them (it read -261.02 ps, run 25 traced that to one slow hold cell at the end of a long wire). The -1,070 ps figures were the incremental update's.

The top's ECO rounds keep their own report (``report_eco_timing``), which reads the incremental update. In run 26's build folder, after that run's record was written, the second round's session read setup -3.4 ps at SS and hold -4.3 ps at FF on the first round's route and branch swap, where the first round's report after its hold cells had read -1,335.3 ps; that folder is gone, so this is not a kept result.

Sign-off
--------

The sixth round's route, the final stage, the views, the partition's whole sign-off and its scan shift simulation ended after the rest of this record was first written. Their figures below were read from the build's logs and reports while the build folder existed; that folder and its logs did not survive the next change of machine, so these figures are kept only here and, for the sign-off, in ``runs/signoff.csv``.

- Final stage 33 s; views at SS, TT and FF 54, 42 and 38 s.
- ``signoff run signoff/txg_part.toml --record``: ``SIGNOFF PASS txg_part``, 27 items passed, setup +7.377 ps, hold +0.31 ps, standard cell area 7,927.1 um\ :sup:`2`, 498,510 um of wire, 74.119 mW, 39,692 cells after synthesis: run 26's figures, and the figures that ``--record`` wrote left ``runs/signoff.csv`` as run 26 had left it.
- ``make scan-shift-part``: pass, 8 chains.

The top was then built from synthesis on those views with ``make top-final``: synthesis 27 s, floorplan 139 s, scan swap 10 s, global placement 336 s, scan stitch 1 s, placement 450 s, clock tree 405 s, global route 684 s with no overflow and 1,029,685 um, setup +10.5 ps and hold +7.7 ps after its repair, detailed route 4,826 s at 31.2 GB with 0 violations and 938,948 um, each of them run 26's result. The build stopped in the top's first ECO round, when the working session ended.

Not run here
------------

The top's ECO rounds after the first one's start, its final stage, its sign-off, flat timing, the clock report (with the hold-buffer share over the whole design) and the top's scan shift simulation.
