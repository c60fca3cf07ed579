Run 26: the partition's wide nets split by place, and a hold round that keeps every other wire
==============================================================================================

Run 25 left the partition's whole sign-off failing on slew alone: 42 pins at FF up to 333.5 ps, all loads of ``net4473`` (a BUFx10 on 113 loads), against 320 ps. This run adds two ECO rounds to run 25's build folder, from the fourth round's route, and signs the partition off. Every stage ran from make at the thread counts that the scripts set.

What the fourth round's sign-off showed
---------------------------------------

A session in ``build/exp`` on run 25's final database with sign-off's SS and FF extractions, with the limit set to 200 ps, listed 449 signal nets with a pin over 200 ps: 89 with 40 loads or more (most of them the scan enable's and the resets' BUFx24 and BUFx10 trees of 60 to 113 loads, from placement's repair) and 360 with fewer. Only ``net4473`` was over 320 ps; 28 more nets were between 280 and 301.5 ps, within the 15 to 25% by which a route of every net moved such pins in run 25. A round that mends only the pins over the limit leaves the others that close to it.

Fifth round: the wide nets split by place
-----------------------------------------

``make part-eco5`` (``flow/part/eco_fanout.tcl``, 85 s, then ``flow/part/eco_route.tcl``, 1,778 s) on the fourth round's route and its own extraction (``eco4.spef``):

- before it: setup +1.19 ps, hold +6.54 ps, 42 pins over the slew limit;
- each signal net of 40 loads or more with a pin over 200 ps was split by place (cut in two across its wider spread until a group holds at most 24 loads) and each group put behind a BUFx8 at its centre: 89 nets into 359 groups;
- the drivers of pins over 250 ps (320 / 1.25) took larger drives: 124, 20, 12, 4, 2 and 1 drivers in six rounds, none left; setup +1.44 ps, hold +1.84 ps;
- setup sizing and 17 hold cells: setup +13.52 ps, hold +8.00 ps in the session; 502 cells new or changed, 786 nets routed again globally;
- the route of every net along the kept guides: 0 markers.

``make part-final part-views`` from it, then ``signoff run signoff/txg_part.toml -j 4 --record`` (1,489 s, beside the top's stages) ended ``SIGNOFF FAIL txg_part (not signed off): 26 passed; failed: slack``. Electrical passed: no pin over the slew limit at any corner. Setup passed at +7.41 ps. Hold missed at FF by 5.69 ps on one endpoint, in both modes: ``u_staging.g_stream[0].u_input.g_entry[2].stored_data[44]`` to the write data pin ``wd_in[44]`` of ``u_staging.u_bank2_low.u_macro``, through ``place4670`` (BUFx16f) and ``_40177_`` (OAI22x1). The round had read that endpoint's hold above its 8 ps margin on the fourth round's extraction; the route of every net moved it by about 14 ps.

Sixth round: hold cells, and a route of only their nets
-------------------------------------------------------

``make part-eco6`` (``flow/part/eco_hold.tcl``, one session of 1,752 s) on the fifth round's route and its own extraction (``eco5.spef``), which read the same -5.69 ps:

- 79 hold cells at the load pins in two rounds (77, 2): setup +7.41 ps, hold +8.00 ps in the session, no pin over the slew limit;
- 155 nets on the new cells, of which 76 had wires; those wires taken off and routed again globally;
- a detailed route in the same session with every other wire kept: 709 markers after the first pass, 0 after the last, in one attempt (no pin without an access point). It took about as long as a route of every net, since the router still passes over the whole block.

The partition's views changed all the same (the Liberty's arcs by up to about 1 ps, the clock pin's capacitance from 11.1148 to 11.1059 fF, and a few of the abstract's obstruction rectangles), so the top, which had started on the fifth round's views, was stopped 16 minutes into its detailed route and started again from synthesis on these.

``make part-final part-views`` from it, then ``signoff run signoff/txg_part.toml -j 4 --record`` (1,370 s, beside the top's stages) ended ``SIGNOFF PASS txg_part: 27 passed``. Worst slack over the modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
   * - SS
     - +7.38
     - +16.0
   * - TT
     - +135.4
     - +8.9
   * - FF
     - +185.9
     - +0.3

The worst hold is on an input port's path (``host_rd_data[144]`` to a staging register of ``g_entry[5]``), timed against the partition's port budget.

The figures went into ``runs/signoff.csv``: rate 0.999 and 1.000, 39,692 cells after synthesis, 7,927.1 um2 of standard cells, 498,510 um of wire, 74.1 mW at TT on the bench's workload. ``runs/txg_part_route.png`` is this round's final layout.

The hold cells are 9.51% of the partition's cell area: 10,336 of 53,745 cells, 753.7 of 7,927.1 um2 (the clock report's rule, in a session in ``build/exp`` on ``build/part/final/txg_part.odb``).

``make scan-shift-part`` on sign-off's netlist of this round (``build/signoff/txg_part/layout/final.v``): pass, 8 chains holding all 9,203 scan flops, up to 1,151 a chain, 1,478 shift cycles in 91 s.

The top on the sixth round's views
----------------------------------

``make top-detail-route`` from synthesis on the sixth round's views, then ``make top-eco-route``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 26
   * - synthesis, floorplan, scan swap, global placement, scan stitch, placement
     - 21 s, 91 s, 7 s, 227 s, 1 s, 384 s
   * - tree
     - 346 s
   * - global route
     - 755 s, no overflow, 1,029,685 um; setup -10.71 ps and hold -14.46 ps (548 endpoints) before repair, +10.48 ps and +7.71 ps after (92 hold buffers)
   * - detailed route
     - 4,589 s on 12 threads (32.1 GB), 0 markers, 938,948 um
   * - first ECO round (``eco``), 169 s
     - on the detailed route's extraction: setup -39.5 ps at SS (13 endpoints, -148.0 ps in all), hold -28.7 ps at FF (-1,798.0 ps in all); the partitions' branch and early registers took hold to -27.2 ps (-478.9 ps); 2 registers behind delay buffers of their own, no early port register leaves, no clock gate behind a trim buffer; slew: 1 driver resized; setup sizing (11 cells): 0.0 ps; 578 hold cells in six rounds (492, 62, 12, 8, 3, 1), fast hold +1.6 ps; 619 cells new or changed, 1,135 nets, 530 wires taken off
   * - the first round's route (``eco_route``)
     - 4,262 s on 12 threads (31.4 GB), 0 markers in one attempt, 941,403 um

``make top-branch-swap`` on that route's extraction (65 s): the view's clock tree paths at SS are 216.8 to 303.9 ps (middle 260.3 ps), and the partitions' registers came 44.6 ps (north branch, 556.8 ps) and 78.0 ps (south branch, 590.2 ps) after the spine's mean of 512.2 ps, so 1 and 3 of the branches' delay buffers came out, for about 532.8 and 518.2 ps after.

As in the partition's rounds, the session's own timing report after the hold cells (before legalization) reads setup at -1,335.3 ps at SS and -1,020.8 ps at FF; the next round's reading on the route's extraction shows whether that is the timer's incremental update again.

Not run here
------------

The top's second to fifth ECO rounds and its flavour swaps, its final stage, its sign-off, flat timing, the clock report (with the hold-buffer share over the whole design) and the top's scan shift simulation.
