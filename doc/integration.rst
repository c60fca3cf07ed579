Colorado-TXG integration notes
==============================

``txg_top`` is handed to chip integration as one hard block of 326.592 by 563.760 um in ASAP7. It contains four ``txg_part`` instances and 32 ``fakeram_256x128`` macros around a central spine, and the chip places two of these blocks. Its ports, registers and reset behaviour are specified in the Colorado-TXG interface, and its structure in the Colorado-TXG plan. These notes cover what the chip needs in order to place, connect, time and test the block.

Hand-off views
--------------

The Makefile builds each view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - ``txg_top`` with its four partitions and 32 SRAMs merged, and ``txg_part`` alone
   * - LEF
     - Abstracts of ``txg_top`` and ``txg_part``, with outline, pins and routing obstructions
   * - Liberty
     - Timing models of ``txg_top`` and ``txg_part`` at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - Netlist
     - Verilog of ``txg_top`` after routing, with scan stitched and ``txg_part`` as a module of its own
   * - SPEF
     - Extracted parasitics of both levels, for each corner
   * - SDC
     - ``func`` and ``shift`` for each level

Each Liberty model is written in a session that loads only its own corner, from an SDC with no driving cell on the clock ports, so that the chip's clock driver is counted once, in the chip's timing. The models include the block's clock insertion from ``core_clk`` to its registers, which is planned at about 550 ps.

Pins
----

The spine is 53.568 um wide and its centre line is 168.480 um from the west edge. The pins of the north and south edges are placed relative to that line. North and south pins are on M5 and M7, and west and east pins on M4.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place (um)
     - Ports
     - Pins
   * - North
     - 100 to 60 west of the spine
     - ``desc_*``
     - 134
   * - North
     - 60 west to 60 east of the spine
     - ``host_*``
     - 612
   * - North
     - at the spine
     - ``core_clk``, ``core_rst_n``
     - 2
   * - North
     - 60 to 85 east of the spine
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 90
   * - North
     - 85 to 115 east of the spine
     - ``ahb_*``, ``fab_clk``, ``fab_rst_n``
     - 88
   * - South
     - 60 west to 60 east of the spine
     - ``dev_*``
     - 612
   * - West
     - level with the partitions' stream pins, about 380 to 467 (``tx0``) and 97 to 184 (``tx1``) from the south
     - ``tx0_*``, ``tx1_*``
     - 594
   * - East
     - as on the west (``tx2`` north, ``tx3`` south)
     - ``tx2_*``, ``tx3_*``
     - 594

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``core_clk``
     - 1.0625 GHz (941.176 ps). Insertion to the registers is at most 600 ps and skew at most 100 ps, with 550 ps and 60 ps planned.
   * - ``fab_clk``
     - 500 MHz (2 ns), asynchronous to ``core_clk``. Clocks only the AHB-Lite slave.
   * - ``core_rst_n``
     - Asynchronous, active low. At least 32 ``core_clk`` cycles and at least 8 ``fab_clk`` cycles long. The peers of the read, descriptor and stream interfaces must be reset by the same signal.
   * - ``fab_rst_n``
     - Asynchronous, active low. At least 8 ``fab_clk`` cycles and at least 8 ``core_clk`` cycles long.
   * - ``test_mode``
     - Held at 0 in functional operation. When high, the reset synchronizers are bypassed and the reset pins act directly.
   * - ``scan_en``
     - Held at 0 in functional operation.

Both clocks must run for the whole of a reset, because each reset is released on its own clock and must clear the handshake between the two clock domains. On a core reset ``tx*_tvalid`` closes within three ``core_clk`` cycles and the other core ports within two (Colorado-TXG interface, Reset behaviour). The plan derives the lengths (Colorado-TXG plan, Resets).

Read ports
----------

Each partition has 40 tags, shared by its host and device reads, and each read also holds a staging slot of its source's pool. At the reset pool sizes the host port may therefore have up to 160 reads outstanding and the device port up to 96, and the two ports together never more than 160. A read goes out as up to eight one-beat bursts under the same ID, so the host port may have up to 1,280 bursts outstanding and the device port up to 768. At the goal rate of 0.9 beats a cycle, Little's law puts about 540 bursts outstanding on the host port and 135 on the device port of each block, so the chip's two blocks need about 1,080 outstanding host reads. The interconnect and memories must therefore accept 8-bit IDs and that many outstanding bursts, and each AR channel must take a burst in at least 90% of cycles. The rate is then the same whether a memory interleaves beats of different IDs or returns bursts in issue order: the workload run measures 0.999 beats a cycle and the whole-burst run, in issue order, 1.000, against the goal of 0.9 (run 23, RTL simulation).

Scan
----

There are 44 chains, each of at most 1,200 flops. Chain ``8p+k`` is chain ``k`` of partition ``p`` (chains 0 to 31), chains 32 to 42 run through the spine's core logic and chain 43 through its fabric logic. Chains 0 to 42 shift on ``core_clk`` and chain 43 on ``fab_clk``. Shift runs at 100 MHz on both clocks, with ``scan_en`` and ``test_mode`` at 1. The reset synchronizers are not on any chain, and the clock gates pass the clock while ``scan_en`` is high.

Power
-----

The block has one supply, VDD and VSS. Its grid ends in M9 straps 2 um wide, with a strap of each rail every 25 um, half the bump pitch (VDD at x = 22.884 + 25k um, VSS at x = 10.384 + 25k um). M8 below them is power only, with 2 um straps at a 10 um pitch for each rail. The M9 straps are the block's supply pins and must be fed from the bumps at the chip's pitch of about 50 um for each rail. The block uses M1 to M7 for signals and M8 and M9 for power, so the chip routes around it.

Inside the block the static drop is held to 3% on each rail, with 1% in each partition and 2% at the top, assuming 3.5 mW for each SRAM (112 mW for the 32). The drop above M9 belongs to the chip. The power of the logic comes from the workload's activity and is reported with the sign-off results.

Port budgets
------------

Budgets are the input and output delays that the chip may use outside the block, counted from the mean clock arrival at the block's registers, with the minimum at 0. Each port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (ps)
   * - ``host_*``
     - ``core_clk``
     - 510
   * - ``dev_*``
     - ``core_clk``
     - 470
   * - ``desc_*``
     - ``core_clk``
     - 425
   * - ``tx0_*`` to ``tx3_*``
     - ``core_clk``
     - 375
   * - ``ahb_*``
     - ``fab_clk``
     - 900
   * - ``scan_in``, ``scan_out``
     - ``core_clk`` (chain 43 ``fab_clk``)
     - a fifth of the period in ``func``, half the period in ``shift``

Sign-off status
---------------

The sign-off status is kept in the README.
