Run 28: the partition built again to its detailed route on a slower machine, and kept as a checkpoint
=====================================================================================================

No build folder of runs 26 and 27 survived a change of machine, and a build of both levels from synthesis takes longer than a working session (about fifteen hours at run 27's speed). So that a new build folder need not start from synthesis again, a routed stage's database can now be kept in the repository with the content sums of every source that the stages up to it read and the OpenROAD and Yosys versions (``flow/common/checkpoint.sh``, ``PART_CHECKPOINT`` and ``TOP_CHECKPOINT`` in the make fragments). This run built the partition from synthesis with ``make part-final part-views``, from the files at commit ``470b836``, whose flow scripts are those of commit ``bb1f38e``, at the thread counts that the scripts set, and keeps its detailed route as ``checkpoints/txg_part_detail_route.tar.xz``.

The machine
-----------

This run's machine (15 cores of an Intel Xeon at 2.00 GHz) took 2.2 times run 27's time for the detailed route at the same eight threads. Every result that the build printed up to the second ECO round's session is run 27's; the first round's route took 2.6 times run 27's time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 28
     - Run 27
   * - synthesis
     - 127 s
     -
   * - placement (global placement, scan stitch, repair)
     - 508 s, 17 s, 60 s
     -
   * - clock tree
     - 158 s
     -
   * - global route
     - 510 s, 581,535 um
     - 299 s, 581,535 um
   * - detailed route
     - 8,536 s (0th iteration about 30 minutes, 1st about 47), 0 markers, 485,431 um, 20.7 GB peak
     - 3,843 s, 0 markers, 485,431 um
   * - first round's session
     - 249 s; before it setup +7.66 ps, hold -62.33 ps, 72 pins over the slew limit; after legalization -89.30 ps, -35.17 ps
     - the same figures
   * - first round's route
     - 5,718 s, 0 markers, 500,157 um
     - 2,216 s, 0 markers, 500,157 um
   * - second round's session
     - 225 s; before it setup -261.02 ps, hold -15.40 ps; after legalization +10.27 ps, +8.01 ps
     - the same figures

The checkpoint
--------------

``checkpoints/txg_part_detail_route.tar.xz`` (9,658,088 bytes) holds the detailed route's database (82,777,029 bytes), the sums files of synthesis through the detailed route, and the tools' versions. Restored in a new clone with ``make part-route``, it gave a database equal byte for byte to this build's, in under a second, and the next stage that make planned was the extraction for the first ECO round. ``make checkpoint-check`` restored it and saw the restore refuse it after one line of ``rtl/part/drain.sv`` changed and with another OpenROAD version recorded.

Not run here
------------

The second to sixth ECO rounds' routes from this build (the second was running when the working session's landing was due), its final stage, views, sign-off and scan shift; the whole top. The checkpoint holds the detailed route, not the first round's route, which ended after the checkpoint's commit had passed CI.
