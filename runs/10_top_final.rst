Run 10: the top routed to GDS and its first whole sign-off run
==============================================================

The top of run 9 (spine 53.568 um, the partition's views of run 7, which the partition's final stage rebuilds byte for byte) was taken through detailed routing, the final stage and the GDS, and then through a whole sign-off run (``signoff run signoff/txg_top.toml --record``), flat timing (``make flat-timing``), the clock report (``make clock-report``) and the top's scan shift simulation (``make scan-shift-top``).

Detailed route
--------------

Converged in 19 passes and 1 hour 54 minutes on 8 threads, with a peak of 28.7 GB, to no marker:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 17
     - 18
   * - Markers
     - 26,634
     - 5,919
     - 5,780
     - 477
     - 26
     - 5 to 1
     - 0

Final stage
-----------

Filler in the three threshold flavours (LVT filler alone stopped the placer with ``DPL-0050 No fillers found for RVTN``), and 141 cells renamed apart from the nets that they drive: the split clock gates and the partition clock branch's buffers had their nets' names, and sign-off's Yosys stopped on the netlist (``Cannot add cell `\partition_clock_north' because a signal with the same name was already created``). On its own extraction (``build/top/final/corners.rpt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - SS
     - -59.7 / -2,742.6
     - -8.5 / -15.4
   * - FF
     - +129.6 / 0
     - -24.2 / -1,911.6

The tree reaches the partition clock pins at 307.3 to 336.7 ps at SS (203.8 to 208.0 ps at FF) and the spine's 11,366 registers at 642.5 to 732.5 ps, mean 702.3 ps. The picture is ``txg_top_route.png``.

Whole sign-off run
------------------

``build/signoff/txg_top``, on 8 jobs; the verdict lines as the tool printed them, in the order they finished:

.. list-table::
   :header-rows: 1

   * - Passed
     - Failed or open
   * - lock, size, coverage, bench (15 of 15), design, equivalence, gate simulation, placement, RTL, grid, parasitics, corners, macros, power, LVS (metal traced to pins; the kit has no deck), exceptions, constraints, SDC, mutants, routing (no marker)
     - structure: 36 constant outputs and 7 unread inputs without an ``[[allow]]`` entry
   * -
     - crossings: 82 crossings without a ``[[crossing]]`` entry (the reset synchronisers and the AHB-Lite side between ``fab_clk`` and ``core_clk``)
   * -
     - slack: setup -59.9 ps at SS (126 endpoints, host read data into the read buffers); hold -8.5 ps at SS, -9.9 ps at TT, -24.2 ps at FF (286)
   * -
     - electrical: 707 pins over the 320 ps slew limit at SS (worst 576 ps), 15 at TT
   * -
     - IR drop: 8.04% on VDD (56.3 mV) and 5.91% on VSS against 2%, the worst at (76.0, 134.3) um inside ``u_part1``, with the 77 VDD and 70 VSS bumps of ``[power]`` at a 50 um pitch
   * -
     - clocks: port-register skew 59.6 ps against 47 ps at SS (57 of 8,688 port registers); clock slew passes

Several checks failed only because their pending rows, written before the top had a layout, were still listed; those rows are removed.

Flat timing
-----------

``make flat-timing`` read both levels' sign-off netlists and SPEF (the partition's from its run of the same layout as run 7). It fails:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS / TNS (ps), endpoints
     - Hold WNS / TNS (ps), endpoints
   * - func SS
     - -168.83 / -36,198.98, 1,194
     - -8.53 / -15.54, 2
   * - func FF
     - +66.43
     - -38.08 / -19,925.80, 2,755
   * - shift SS
     - +4,078.23
     - -8.53 / -15.54, 2
   * - shift FF
     - +4,313.49
     - -38.08 / -19,925.80, 2,755

The worst setup paths cross the partition boundary: ``scan_in[26]`` to ``u_part3/u_tag_table.next_packet[3][0]`` SI (-168.8 ps, the scan ports' functional budget of a fifth of the period) and the spine's ``u_desc_router`` and ``u_host_router`` registers into the partitions' intake and staging registers (-122 to -109 ps). Hold flat at FF (-38.1 ps) is 13.9 ps worse than the top's sign-off alone (-24.2 ps).

Each session also fails its parasitics check on 4,466 drivers without parasitics. They are the trees' 4,459 ``clkload`` dummy-load cells (3,552 inside the partitions), whose outputs drive nothing, and 7 unread input ports. The check counts drivers that have no load, which is a fault of the check; it is not yet mended.

Clock report
------------

``make clock-report`` on the same netlists and parasitics, over 48,178 register and 32 SRAM clock pins:

.. list-table::
   :header-rows: 1

   * - Session
     - Insertion (ps, limit 600)
     - Skew (ps, limit 100)
   * - SS
     - 778.48, at ``u_spine.u_dev_arbiter.gen_part[1].u_queue.gen_entry[1].held_address[20]``
     - 173.26, against ``u_part3/u_staging.u_aligner.read_id[3]`` at 605.22
   * - TT
     - 600.78
     - 132.28
   * - FF
     - 500.92
     - 115.34

The shift mode gives the same figures. Each partition's port clock latency lies within -11.84 to +0.98 ps of its budget (the partition's own mean arrival, 316.55 ps at SS), so that check passes, as do the hold-buffer area (28,987 hold buffers, 2,113.3 of 37,845.1 um\ :sup:`2`, 5.58%) and the SLVT share (20,001 of 240,605 standard cells, 8.31%). ``fab_clk`` has 197.1 ps of insertion and 14.3 ps of skew at SS.

Scan shift
----------

``make scan-shift-top`` on the top's sign-off netlist with the partition's: 44 chains, 48,264 of 48,264 scan flops on them (4 flops without scan, the reset synchronisers), and the shift passes on every chain.

DRC, levels and record
----------------------

DRC ran on 368 of the die's 1,836 windows and found 4 markers of ``M5.S.1`` (24 nm spacing on M5) at (168.46 to 169.43, 537.80) um, on the north edge at the spine's centre, where the ``core_clk`` and ``core_rst_n`` pins stand on M5. The levels check is open because the partition's own run is. The run was recorded: ``runs/signoff.csv`` has its ``txg_top`` row (power 307.5 mW, wire length 923,460 um). Its verdict: ``SIGNOFF FAIL txg_top (not signed off)``, where most of the failed checks failed only on the pending rows that this record removes.
