Run 29: make signoff from a clean clone, on the partition's checkpoint
=====================================================================

``make signoff`` from a clean checkout of commit ``40b97f8`` exited with 2 in the first ECO round's session: ``eco_open.tcl`` could not open ``build/part/reports/eco_fixes.txt``. The build had restored the partition's detailed route from ``checkpoints/txg_part_detail_route.tar.xz`` and extracted it, and only the stage rules that the checkpoint skips made the reports folder. Read against the steps after the rounds, the same build would have stopped twice more on inputs that only the skipped stages write: the partition's sign-off reads the synthesis netlist ``build/part/synth.v``, and the partition's scan shift simulation compares its chains with the scan stitch's log ``build/part/stitch.log``. With a top checkpoint the top would have lacked its synthesis netlist and ``build/top/scan_chains.rpt`` in the same way.

Changes
-------

- Every partition OpenROAD session makes ``build/part/reports`` (``part_openroad`` in ``mk/part.mk``).
- ``make signoff`` builds both levels' synthesis netlists before the layouts.
- Every partition checkpoint packs the scan stitch's log beside its database, and every top checkpoint the top's scan chain table.
- ``make checkpoint-check`` also needs every file that later steps read beside the database. On the archive of commit ``40b97f8``, which holds the database alone, it failed as it must: ``FAIL restore gave no build/part/stitch.log, which a later step reads``.

The checkpoint again
--------------------

A second clean clone built the partition from synthesis through its scan stitch with ``make PART_CHECKPOINT= build/part/stitch.odb`` (global placement and stitch at the scripts' thread counts). Its sums files of synthesis through the detailed route equal those in the archive byte for byte, and its synthesis netlist equals the first clone's, so the stitch log is the one that the archived database was built with: eight chains, seven of 1,151 flops and one of 1,146. ``checkpoints/txg_part_detail_route.tar.xz`` (9,658,180 bytes) now holds the same database as before, byte for byte, and that log; ``make checkpoint-check`` passed on it.

The build
---------

``make signoff`` in a clean clone of the changed files (commit ``f71df43``, with the old archive, whose database is the new one's; the stitch log above was put into its build folder, where the new archive puts it), on a machine of 15 cores of an Intel Xeon at 2.00 GHz, the machine of run 28:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - the partition's synthesis
     - 101 s, 39,700 cells; the netlist equal to the second clone's
   * - restore of the detailed route
     - 10 sums files match
   * - extraction of the detailed route
     - 35 s
   * - first round's session
     - 211 s; before it setup +7.66 ps, hold -62.33 ps, 72 pins over the slew limit; after slew and setup repair +10.70 ps, -65.57 ps, 0 pins; after legalization -89.30 ps, -35.17 ps: the figures of runs 27 and 28
   * - first round's route
     - 4,492 s, 0 markers, 500,157 um
   * - second round's session
     - 157 s; before it setup -261.02 ps, hold -15.40 ps; 737 hold cells (707, 26, 4); 917 cells new or changed; after legalization +10.27 ps, +8.01 ps
   * - second round's route
     - 4,269 s, 0 markers, 499,221 um
   * - slew swaps
     - 147 s, 5 drivers to SLVT, and 1 cell on a setup miss (a hold cell) to SLVT
   * - third round's session
     - 141 s; before it +2.69 ps, -12.79 ps; 62 hold cells (53, 7, 2); 88 cells; after legalization +11.05 ps, +8.03 ps
   * - third round's route
     - 4,568 s, 0 markers, 499,230 um

Each figure is run 27's. The routes took 71 to 76 minutes each, against run 28's 95 minutes for the first round's route on the same kind of machine; this run's first route overlapped a CI run for half an hour.

The third round's route as the checkpoint
-----------------------------------------

``checkpoints/txg_part_eco3.tar.xz`` (10,637,176 bytes) holds the third round's routed database, the stitch log, and the sums files of synthesis through the slew swaps, which equal those of the detailed route's checkpoint where both have them. It is the default checkpoint now, so a new build folder starts at the third round's extraction. Restored in a new clone with ``make part-eco3``, it gave a database equal byte for byte to this build's, and a second ``make part-eco3`` had nothing to do. The first restore had dated its files from the archive (1970), older than the archive itself, so make would have restored the database again on every run; restore now dates them at the time it writes them. ``make checkpoint-check`` passed on it. The detailed route's checkpoint stays beside it.

Not run here
------------

The fourth to sixth rounds, the partition's final stage, views, sign-off and scan shift, the whole top, the top's sign-off, flat timing, the clock report and the top's scan shift. The build went on into the fourth round after the checkpoint was taken.
