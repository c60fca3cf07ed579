Run 9: partition timing ECO, and a wider spine for the top's detailed route
===========================================================================

Two things were decided here: how the partition's timing ECO routes its changes, and why the top's detailed route did not converge.

Partition timing ECO
--------------------

``make part-eco`` starts from run 7's routed partition and its extracted parasitics, loaded at SS and FF together (``flow/part/eco.tcl``), and its slacks before any edit equal sign-off's of run 7 (-40.10 ps setup at SS, -37.14 ps hold at FF). It then:

- splits 47 clock nets by place, a second buffer of the same kind taking the far group of sinks: 40 leaves whose register pins see more than 55 ps of slew at SS (the tag table's read clocks, BUFx12 to 13 or 16 registers spread along the table, a staging entry's leaf with one far register, and three leaves of the ungated registers), and 7 branch nets whose wire takes more than 30 ps to a sink (the stream input entries' trees, whose far leaves clocked the port registers up to 94 ps late);
- repairs slew, setup with 10 ps of margin at SS and hold with 8 ps of margin at SS and FF, with the hold-buffer cells ``HB1xp67`` to ``HB4xp67`` allowed; the platform's ban on fractional drives covers them, and one gives the delay of several buffers;
- removes every wire, routes globally with the routing stage's settings, and routes in detail (``flow/part/eco_route.tcl``).

.. list-table::
   :header-rows: 1

   * - ECO step
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold cells
     - Markers
   * - before (run 7's route; sign-off)
     - -40.10, 4 endpoints
     - -37.14, 676 endpoints
     - 4,473 (326 um\ :sup:`2`, 4.4% of the standard cells' area)
     - 1
   * - after the repairs, before routing (the ECO's own timing)
     - +13.25
     - -17.77
     - 8,298, of them 3,825 ``HB`` cells (716 um\ :sup:`2`, 9.1%)
     -
   * - after the detailed route (sign-off, recorded, ``build/signoff/txg_part_eco_run9``)
     - -476.8, 229 endpoints
     - -26.99, 197 endpoints
     - 8,298
     - 0

Sign-off of the ECO's route passes routing (no marker), clock slew (no pin over 60 ps) and more of the rest, and gets port-register skew down from 95 to 61 ps (18 registers over 47 ps) and hold at FF from -37.1 to -27.0 ps. But it fails on 497 pins over the 320 ps slew limit at SS (worst 923 ps), two hold cells over their capacitance limit, and setup at SS by 477 ps on 229 endpoints. The worst path shows the cause, a weak hold cell put on a loaded net::

     4   46.4521    0.1412    0.0452    0.9540 ^ input6990/Y (BUFx4_ASAP7_75t_L)
     4   25.1324    0.5929    0.4000    1.3540 ^ hold12422/Y (HB4xp67_ASAP7_75t_R)
     1   36.9959    0.3169    0.1814    1.5354 ^ hold11826/Y (BUFx2_ASAP7_75t_R)
                    0.4866    0.1370    1.6723 ^ u_staging.g_stream[0].u_input.g_entry[3].stored_tag[5]$_DFF_P_/D

The repairs ran on extracted parasitics, which the new nets did not have: the tool warned ``EST-0027 no estimated parasitics. Using wire load models.``, and the repair chose ``HB4xp67`` for a net that came to 25 fF once routed. The next round needs estimates for the new nets (placement estimates under the SPEF, or a global route before repair) and the ``HB`` cells kept off nets with more than one load. Until then the final stage starts from the detailed route of run 7 again, and the partition's figures are run 7's.

Hold repair stops at -17.77 ps (``RSZ-0064 Unable to repair all hold checks within margin``), 47.4 ps in all, the worst at ``u_staging.g_stream[0].u_input.g_entry[3].stored_tag[0]``, a staging entry register fed from the ``host_rd_tag`` pins. The repair's own counter reports ``Inserted 42 hold buffers``; the database holds 3,825 new hold cells, counted by name and cell.

Run 7's ECO kept the routed wires and routed only the nets that it had touched, after an incremental global route. Its detailed route stopped on ``DRT-1231`` in its third pass. Here the incremental global route was tried first twice: it had not finished after 27 and 55 minutes (``grt::FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``, by a stack sample), where the routing stage's whole global route of the partition takes under five. So the ECO now routes every net again: the global route took 2 minutes 50 seconds and 612,251 um, and the detailed route 76 minutes on 8 threads (peak 20.9 GB), with 20,022, 3,043 and 2,316 markers after its first three passes and none at its end. ``eco_route.tcl`` would destroy the wires around a pin named in a ``DRT-1231`` stop and route again, up to four times; it needed one attempt, so that path has not run.

Top: why the detailed route diverged
------------------------------------

The top of run 8 (with the partition's views of run 7) was routed in detail again on 8 threads, this time through its first pass: 57,489 markers after 28.5 minutes and 23.1 GB, all over M2 to M5::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      369   1272      0   5142      0   1302      0    692      0     42      0    109
   Short                0   4700    492   5958    116   1591    114   1318      8     54      5     61
   eolKeepOut           0   9819      0   5580      0   3829      0   1222      0     63      0     12

Its second pass was at 38,501 markers at 60% when it was stopped. The cells in the global-route database, counted in each fence, give the cause: the fences were sized for 50% of their area in cells before repair, and held 68% (host), 67% (device) and 71% (control) after the tree, repair and global route, in a spine 39.744 um wide. The spine's middle, outside the fences, held 1 to 17%. Between 1,018 and 1,723 nets cross each horizontal line through the spine (their pins' span, at nine heights), so the spine also carries much vertical traffic through the fences. The global router reported no overflow because the top ran it without the platform's capacity reduction of 0.25 that the partition uses.

Two fixes were tried from the floorplan up:

.. list-table::
   :header-rows: 1

   * - Variant
     - Fences after floorplan
     - Global route
     - Result
   * - spine 39.744 um, fences at 38%
     - host 361 to 534 um, device 4 to 167 um, control 296 to 359 um
     - no reduction; overflow left after 42 of 50 congestion passes, over an hour
     - stopped; setup after the tree -144.0 ps
   * - spine 53.568 um, fences at 45%, reduction 0.25 on M2 to M7
     - host 427 to 534 um, device 4 to 105 um, control 386 to 425 um
     - 53 gcells over (52 of M7) beside the north edge's AHB-Lite and scan pins above the north-east partition, where M7's capacity is 0
     - stopped by the flow
   * - spine 53.568 um, fences at 45%, reduction 0.25 on M2 to M5
     - as above
     - no overflow; after repair setup -50.0 ps (146 endpoints, -3,424 ps) and hold +8.1 ps at SS, -3.8 ps at FF (4 endpoints, -8.9 ps); 1,398 hold buffers; 31 minutes, most of it in hold repair under incremental global route
     - routed in detail below

The spine is now 31 grid columns (53.568 um) and the die 336.960 by 537.840 um; the pins keep their places relative to the spine's centre line. The tree reaches the partition clock pins at 330 to 339 ps at SS and 202 to 219 ps at FF, and the spine's 11,366 registers at 627 to 740 ps, mean 728 ps (SS), after 2,950 skew-trim buffers in three rounds.

Detailed route of the wider spine: 26,634 markers after the first pass (26 minutes, 25.2 GB), against 57,489 before.
