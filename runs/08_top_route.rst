Run 8: top clock tree, global route and a first detailed route
===============================================================

The top (``make top-cts top-global-route top-detail-route``) was taken from its placement through the tree and global route twice: once on the provisional partition views (``build/top``), and once on the partition's own views of run 7 (``make top-final TOP_BUILD=build/top_real``, stopped in detailed routing to leave the machine's memory to the partition's ECO). Timing is at SS and FF on global-route parasitics.

Scan and clock gates
--------------------

The spine's flops form 12 chains on ``core_clk`` and ``fab_clk`` (10 of 1,034, one of 1,024, one of 88). Before the tree, each clock gate with more than 64 registers is split by location into clones of at most 64, and the gates take LVT; that took the worst gating check from -101 to -58 ps. Clones of 32 got two buffer levels all the same and loaded the enable twice as much; an ``ICGx8DC`` driving its registers directly gave the enable a slew of 270 ps, and hold repair stopped on ``RSZ-0060 Max buffer count reached``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Views
     - Setup WNS / TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - Hold buffers
   * - tree, after repair
     - provisional
     - -57.9 / -2,493
     - +4.1 / +4.1
     -
     - 9,645
   * - global route, after repair
     - provisional
     - -55.1 / -2,217
     - +8.0 / +7.6
     - 0
     - 467 more
   * - tree, after repair
     - the partition's own
     -
     -
     -
     - 8,028
   * - global route, after repair
     - the partition's own
     - -47.3 / -2,246
     - +8.2 / +3.2
     - 0
     - 1,091 more

The worst paths run from ``host_rvalid`` and ``host_rid`` to the read buffers' clock-gate enables. As in the partition, the gates are clocked well ahead of the registers, and the port budget counts from the registers' mean arrival::

   785.0  785.0   clock network delay (propagated)
   510.0 1295.0 ^ input external delay
  ...
   627.0 1568.2   clock network delay (propagated)
                   u_spine.u_host_router.gen_part[0].u_buffer.gen_slot[0].gen_half[0].u_gate.u_icg_split1

Clock arrival with the partition's own views (``build/top_real/global_route/corners.rpt`` and ``cts/registers.rpt``): the partition clock pins at 330 to 351 ps at SS (209 to 215 ps at FF), the spine's 11,366 registers at 588 to 740 ps, mean 724 ps, and ``fab_clk``'s 90 registers at 182 ps. The spine is balanced to the partitions' registers, which sit about 317 ps inside the pins, so the insertion delay is about 720 ps against the 600 ps limit.

Detailed route
--------------

On the provisional views the first pass of the detailed router diverged: 14,470 markers at 20% of the pass (6:50), 25,971 at 50% (18:54) and 37,929 at 70% (35:30), with 19.5 GB of memory. It was stopped. The guides do not enter the partitions by more than 2 um, and ``drt::check_drc`` over a box inside ``u_part2`` reported nothing, so neither the guides through the partitions nor the partitions' obstructions against the grid's M6 to M7 vias is the cause. The escape of the north and south pins on M5 in the 4.32 um margin over the partitions, the stream port columns and the clock nets on M4 to M7 in the dense fences have not been looked at.
