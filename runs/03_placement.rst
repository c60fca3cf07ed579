Run 3: both levels placed at full size
======================================

Partition
---------

The partition with the second write path and 40 tags was synthesized flat at SS (68 s) to 39,207 cells with 9,203 flops and 64 clock gates, 16,753.5 um\ :sup:`2` of which 11,235.8 um\ :sup:`2` is SRAM. Its outline was derived from that area for 54% with the macros counted, at about 2:1, and came to 131.328 by 259.2 um. It then went through floorplan, grid, scan swap, global placement, chain stitching, port buffers, ``repair_design`` and legalization in about 6.5 minutes on four threads. Two runs from a clean build gave the same figures.

::

    wns max -6.56
    tns max -6.56
    cells            6618.4 um2  40187 cells
    utilization        55.4 %
    flavour SL         3341     8.3 %
    PASS chains: 8 chains of 1151, 1151, 1151, 1151, 1151, 1151, 1151, 1151 flops, limit 1200

The one failing path runs from ``host_rd_valid`` to the store's free pointer in ``link_input``: the port buffer drives 24.9 fF and seven gates follow. The next paths start at the same port or at ``dev_rd_slack`` (the ``now + slack`` adder in front of the deadline register), at +12.8 to +30.8 ps. Register to register the worst is +47.3 ps (a stored bank to a write select, 16 cells), the SRAM write data has +124 ps and the SRAM read to the aligner +404 ps, which rests on the SRAM's typical-only view and is an estimate. Hold with ideal clocks is +20.4 ps.

An earlier run of this RTL gave the reset 55% of the period like the other ports and missed by 110 ps on ``rst_n`` to the tag table and free lists, through a buffer tree across the whole partition. The spine registers the reset next to each partition, so ``rst_n`` now has a budget of a quarter of the period, and the reset paths pass.

The placer did not reach its routability target (final weighted congestion 1.098). The estimate is highest along the west edge and in the channels of banks 0 and 1, while the channels of banks 2 and 3 are nearly empty. The floorplan check passes every item, and fails on a copy with one SRAM turned over, as it must.

.. image:: txg_part_place.png

A later run added ``repair_timing`` with a 20 ps margin after legalization. It closed the last path, at a small cost in cells and SLVT share::

    wns max 0.00
    tns max 0.00
    cells            6683.1 um2  40819 cells
    utilization        55.6 %
    flavour SL         3743     9.2 %

Not checked: clock tree, routing, hold at FF, shift-mode timing, and the M6 band reservation, which only a routed database shows.

Top
---

The spine was synthesized flat with the four partitions as hardened blocks (24 s), to 29,139 cells with 11,448 flops, against 28,000 planned (and 14,000 in the requirements' estimate). The partition views are provisional: the LEF is cut from the partition's floorplan with its grid, and the Liberty is an interface model written from the partition's ports with a fixed setup, hold and clock-to-output. Every top figure below is therefore an estimate. The die, derived from the partition outline, is 312.768 by 537.840 um, with a 39.744 um spine and 10.8 um channels between the partitions.

The first placement missed by 433 ps (TNS -9,106 ps, 93 endpoints). The placer had spread each read port's four partition buffers along the whole spine, so ``host_rid`` and ``dev_rid``, which arrive 510 and 470 ps into the cycle, travelled about 300 um to the buffers' clock-gate enables and to the ``rready`` flop::

    host_rid[7] -> u_spine.u_host_router.rready   slack -433.0 ps

The plan puts the host read registers at the north end of the spine and the device ones at the south end. Three exclusive fences now hold them there: the host router, host arbiter and AHB-Lite side at the north end, the descriptor router and register file just below them, and the device router and arbiter at the south end. Each is sized for half of its group's cell area on whole rows. The links from the buffers then run the length of the spine to the far partitions, inside the partitions' 55% input budget. ``repair_timing`` with a 20 ps margin follows legalization.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - first placement, no fences
     - -433.0
     - -9,106
     - 93
   * - fenced, after global placement
     - -96.3
     - -236.7
     - 13
   * - after ``repair_design`` and legalization
     - -126.2
     - -1,443.7
     - 33
   * - after ``repair_timing``
     - +20.7
     - 0
     - 0

``repair_timing`` resized 74 cells, 53 of them by threshold voltage, and added no buffers. The worst paths are now from the arbiters' address flops to the AR ports and from ``host_rid`` to ``rready``, nine levels of logic in the 386 ps after the port budget. Placement moves by about 100 ps between runs of the same scripts, and the first legalization moves some free cells up to 200 um, because the fences fill the spine's width at the north end.

.. image:: txg_top_place.png

Not checked: global routing (the links that cross the spine and the pin escape over the partitions), clock tree, hold, scan at the top, and the real partition views.
