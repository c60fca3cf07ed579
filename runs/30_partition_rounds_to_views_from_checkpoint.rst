Run 30: the partition's last three ECO rounds, final stage and views from the third round's checkpoint
=======================================================================================================

``make signoff`` ran in a clean clone of commit ``72f6e1c`` on a machine of 15 cores of an Intel Xeon at 2.00 GHz (47 GB), the machine of runs 28 and 29. It restored the third round's route from ``checkpoints/txg_part_eco3.tar.xz`` (14 sums files match) and built the partition's fourth to sixth ECO rounds, final stage and views. Every figure equals run 27's.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - the partition's synthesis
     - the netlist that the sign-off reads
   * - extraction of the third round's route
     - 45 s
   * - fourth round's session
     - 150 s; before it setup +5.76 ps, hold +7.24 ps, 21 pins over the slew limit; ``u_entry_gate.u_icg`` of ``g_entry[4]`` to SLVT for 6 late tag flops (345.5 to 345.8 ps, mean 297.7 ps); ``net6077`` (31 pins) and three nets of 2 pins split for slew; after legalization +10.89 ps, +8.02 ps
   * - fourth round's route
     - 5,015 s, 0 violations, 499,069 um
   * - fifth round's session
     - 186 s; before it +1.19 ps, +6.54 ps, 42 pins over the limit; 89 nets in 359 groups; after slew sizing +1.44 ps, +1.84 ps; after legalization +13.52 ps, +8.00 ps; 502 cells, 786 nets
   * - fifth round's route
     - 5,328 s, 0 violations, 498,247 um
   * - sixth round, one session with its route
     - 3,772 s; before it +7.41 ps, -5.69 ps; 79 hold cells (77, 2); after legalization +7.41 ps, +8.00 ps; 0 violations, 498,509 um
   * - final stage
     - 64 s
   * - views at SS, TT and FF, one corner a session
     - 99, 79 and 68 s

The routes took 84 and 89 minutes, against 71 to 76 in run 29. A CI run overlapped the fifth round's route for 36 minutes.

The sixth round's route as the checkpoint
-----------------------------------------

``checkpoints/txg_part_eco6.tar.xz`` (10,756,300 bytes) holds the sixth round's routed database, the stitch log, and the sums files of synthesis through the sixth round. The sums of synthesis through the slew swaps were written again in the build folder and equal the third round's archive byte for byte. It is the default checkpoint now, so a new build folder starts at the partition's final stage. Restored in a new clone with ``make part-eco6``, it gave a database equal byte for byte to this build's, a second ``make part-eco6`` had nothing to do, and ``make checkpoint-check`` passed on it. The checkpoints of the detailed route and the third round's route stay beside it.

Sign-off
--------

``signoff run signoff/txg_part.toml -j 4 --record`` in the clone, beside the top's first stages, took 2,974 s and ended ``SIGNOFF PASS txg_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record``. The lock was not applicable because the clone had no locked limits beside it; ``signoff run signoff/txg_part.toml --only lock`` in the repository's own checkout passed (2 of 2 items). The figures are run 26's:

::

    figures: bench_beats_per_cycle=0.999 bench_cycles=5143 bench_whole_burst_beats_per_cycle=1 synth_cells=39692
    die_area_um2=34040 core_area_um2=32592 cell_area_um2=7927.1 wire_length_um=4.9851e+05 power_mw=74.119
    period_ns=0.94118 setup_slack_ns=0.007377 hold_slack_ns=0.00031 timed_endpoints=40044

``--record`` wrote them to ``runs/signoff.csv``, which did not change. ``make scan-shift-part`` on sign-off's netlist passed: 8 chains holding all 9,203 scan flops, 1,478 shift cycles in 130 s.

Not run here
------------

The top was started from synthesis on these views and had reached its clock tree when this record was written. Its layout, its sign-off, flat timing, the clock report and the top's scan shift simulation did not run.
