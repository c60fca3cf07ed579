Runs
====

Each row is a run that decided something. Slacks are at SS (0.63 V, 100 C) with 5% OCV and 28 ps of setup uncertainty, with ideal clocks and placement parasitics until a clock tree and routing exist. Overflow and DRC are blank where the run stopped before global and detailed routing. Areas are placed standard cells without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um\ :sup:`2`)
     - Record
   * - 1
     - ``txg_part``, first write path, 48 tags
     - global placement, repair
     - -165.1
     - -114,791
     -
     -
     -
     - 8,632
     - ``01_partition_first_placement.rst``
   * - 2
     - models
     - Murphi, both models
     -
     -
     -
     -
     -
     -
     - ``02_models.rst``
   * - 3
     - ``txg_part``, second write path, 40 tags
     - global placement, repair
     - 0 (-6.6 before ``repair_timing``)
     - 0
     - +20.4
     -
     -
     - 6,683
     - ``03_placement.rst``
   * - 3
     - ``txg_top``, provisional partition views
     - global placement, repair
     - +20.7
     - 0
     -
     -
     -
     - 5,187
     - ``03_placement.rst``
   * - 4
     - bench, stream rate
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - ``04_stream_rate.rst``
   * - 5
     - bench, mutants, tag counts, reset simulation
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - ``05_function.rst``

   * - 6
     - ``txg_part``, clock tree
     - clock tree, repair; global route overflowed
     - +10.5
     - 0
     - +3.2
     - 407
     -
     -
     - ``06_partition_clock_tree.rst``
   * - 7
     - ``txg_part``, wide spine-side channel, gate clock balance
     - detailed route, final, GDS, views; whole sign-off run (fails)
     - -40.1 (sign-off)
     - -62.3
     - -37.1 at FF (sign-off)
     - 0
     - 1 router marker, DRC 0
     - 7,440
     - ``07_partition_route.rst``
   * - 8
     - ``txg_top``, provisional and the partition's own views
     - global route; detailed route diverged
     - -47.3
     - -2,246
     - +3.2 at FF
     - 0
     -
     -
     - ``08_top_route.rst``

Pictures: ``txg_part_place.png`` (the partition after placement, spine side to the west, run 3), ``txg_part_route.png`` (the partition's final layout with supplies hidden, run 7, drawn by ``flow/part/image.tcl``) and ``txg_top_place.png`` (the top after placement, run 3).
