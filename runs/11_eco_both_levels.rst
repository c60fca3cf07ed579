Run 11: timing ECOs at both levels and the top's grid
=====================================================

Both levels' ECOs now repair on the extracted parasitics of the detailed route and then route every net again. The partition's second ECO round was routed and signed off and is not used; the top's ECO was built from the same procedure with its own fixes for the pins, the port registers' clocks, long wires and the power grid.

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

The worst setup path shows the cause: ``host_rd_tag[0]`` reaches ``stored_tag[0]`` through a hold buffer that drives 37 fF of wire, and the first ``HB2xp67`` after that wire takes 243 ps at SS with 230 ps of input slew. The new cell's input pin has no node in the old net's parasitics, so in the ECO session it saw the driver's slew and not the wire's. The procedure now passes over pins whose slew is above 60 ps. The second cause is the new route itself, which is 4% longer and leaves the write select nets with up to 812 ps of slew. This ECO ran before the slew bound was added. The partition's final stage still starts from the detailed route, and its views and GDS are run 7's.

