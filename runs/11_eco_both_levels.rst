Run 11: timing ECOs at both levels and the top's grid
=====================================================

Both levels' ECOs now repair on the extracted parasitics of the detailed route and then route every net again. The partition's second ECO round was routed and signed off and is not used; the top's ECO uses the same procedure, with its own fixes for the pins, the port registers' clocks and the power grid.

Hold cells at the load pins
---------------------------

Run 9's ECO let the resizer place its hold cells. It put 42 ``HB4xp67`` cells where one cell served many endpoints, so each drove the old net's long wire, and in an ECO on extracted parasitics the new net had none. Setup then came out at -477 ps. The repair is now our own procedure (``fix_hold_at_loads`` in ``flow/common/eco_repair.tcl``). For each endpoint under the margin, it walks the worst hold path back from the endpoint and takes the first cell input pin with enough setup slack, and it puts one ``HB2xp67`` beside that pin and drives only that pin. Setup is repaired before it by sizing, threshold swaps and pin swaps alone, which make no new nets.

Partition, second round
-----------------------

``make part-eco`` on run 7's routed database, with the repair above and the clock splits of run 9. Before routing, on the extracted parasitics with the new cells unannotated (``build/part/reports/eco_timing.txt``):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - Before the ECO
     - -40.1
     - -37.1
   * - Slew and setup repair (27 cells resized)
     - +14.4
     - -50.6
   * - Hold cells (4,529 in five rounds)
     - +14.4
     - +8.0

Every net was routed again (72 minutes on 8 threads, no marker). Its whole sign-off run (``build/signoff/txg_part_eco_run11``) passes routing, with no marker, and clock slew (58.9 ps at TT). It fails worse than run 7 everywhere else:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 7
     - Run 11 ECO
   * - Setup at SS
     - -40.1 ps, 4 endpoints
     - -186.1 ps, 191 endpoints
   * - Hold at TT / FF
     - -18.5 / -37.1 ps
     - -27.0 / -29.2 ps (65 and 226 endpoints)
   * - Port-register skew at SS
     - 95 ps
     - 59.0 ps (18 registers)
   * - Pins over the slew limit at SS
     - 33
     - 463, the worst 812 ps
   * - Wire length
     - 487,175 um
     - 506,843 um

The worst setup path shows the cause: ``host_rd_tag[0]`` reaches ``stored_tag[0]`` through a hold buffer that drives 37 fF of wire, and the first ``HB2xp67`` after that wire takes 243 ps at SS with 230 ps of input slew. The new cell's input pin has no node in the old net's parasitics, so in the ECO session it saw the driver's slew and not the wire's. The procedure now passes over pins whose slew is above 60 ps. The second cause is the new route itself, which is 4% longer and leaves the write select nets with up to 812 ps of slew. This ECO ran before the slew bound was added. With the bound, the same ECO before routing reads setup +4.5 ps and leaves 85 endpoints at up to -40.1 ps of hold, for which no pin on the path has both low slew and the setup slack (``build/part/eco_v3.log``); that version was not routed. The partition's final stage still starts from the detailed route, and its views and GDS are run 7's.

Top ECO
-------

``make top-eco`` starts from run 10's detailed route and its own extraction (``flow/top/extract.tcl``), with run 7's partition views, which the partition's final stage rebuilds unchanged. In order:

- The instances take the current partition abstract, so a partition that was routed again brings its new M6 obstructions with it.
- ``core_clk`` and ``core_rst_n`` move 12 nm east onto M5 tracks (168.492 and 169.452 um). Off the track grid their routed wires stood 12 nm from the pin shapes, which gave run 10's four ``M5.S.1`` markers.
- Port registers of ``core_clk`` clocked more than 42 ps ahead of their mean at SS get a ``BUFx4`` of their own on their leaf: 15 leaves, against 57 registers over sign-off's 47 ps in run 10.
- ``repair_design`` (43 cells resized, 30 buffers), then setup repair by sizing alone (81 cells resized).
- Hold cells at the load pins with a 10 ps margin: 3,306 ``HB2xp67`` in six rounds. 25 endpoints have no pin with low slew and enough setup slack and keep their miss.
- Every wire is taken off, and the grid is built again from ``flow/top/pdn.tcl`` with its new M7 to M9 straps (below), then a new global route.

On the extracted parasitics, with the new cells unannotated (``build/top/eco/eco_timing.txt``):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - Hold WNS at SS / FF (ps)
   * - Before the ECO
     - -68.6
     - +3.8 / -41.6
   * - Port registers' clocks
     - -68.6
     - -1.3 / -48.3
   * - Slew and setup repair
     - -54.5
     - -1.3 / -48.7
   * - Hold cells
     - -54.5
     - +2.1 / -19.4

The worst setup path is ``scan_in[26]`` into ``u_part3``, the scan ports' functional budget of a fifth of the period. Its wire from the north edge reaches the partition's pin with 1 ns of slew.

A step that buffered long wires was tried and is not in the script. ``repair_design``'s estimate leaves the read data and configuration nets that run along the spine to the far partitions' pins within the slew limit, but extracted they reach up to 1.27 ns. A ``BUFx4`` every 110 um on each of the 1,295 such nets (up to four loads, at least 300 ps) took setup to -45.3 ps, but the new global route then had not finished after 27 of its extra congestion passes (50 minutes), against 5.6 minutes for the whole global route without them, and could not be routed in detail within this run.

Power grid
----------

Run 10's drop (8.04% on VDD and 5.91% on VSS against 2%) was analysed again in OpenROAD's own solver on a copy of the final database, with the bump points of ``[power]`` and run 10's power, which reproduced sign-off's figures. Only the straps above M6 were changed:

.. list-table::
   :header-rows: 1

   * - Grid above M6
     - VDD drop
     - VSS drop
   * - Run 10: M7 0.544 um at 10.8 um, 4.9 um between the rails; M8 and M9 1.6 um at 25 um
     - 8.04%
     - 5.91%
   * - M8 2 um at 10 um for each rail
     - 1.75%
     - 2.54%
   * - As above, M9 2 um
     - 1.59%
     - 2.38%
   * - As above, each VSS strap on M7 0.608 um from its VDD strap
     - 1.54%
     - 1.70%

The last row is the grid of ``flow/top/pdn.tcl`` now. M8 and M9 carry no signals, and the M7 straps keep their number and width, so the top's M7 tracks are unchanged in number. The M9 straps' centres move 0.2 um east with their new width, and the bump points in ``signoff/txg_top.toml`` move with them.
