Run 1: first full-size synthesis and placement of txg_part
=========================================================

The first RTL of the partition (input FIFO of four halves for each stream, and a two-entry write queue for each stream at each bank, 48 tags) was synthesized flat at SS and taken through floorplan, power grid, scan swap, global placement, stitching and repair at 941.18 ps.

The synthesis gave 53,824 cells with 12,272 flops. Placed on a 138.24 by 272.16 um outline at 55.1% with the macros counted, the partition missed timing by 165 ps, and the floorplan check failed on its scan chains::

    wns max -165.13
    tns max -114790.65
    FAIL chains: 8 chains of 1601, 1601, 1601, 1601, 1601, 1601, 1601, 1594 flops, limit 1200

Every one of the worst endpoints was an SRAM write pin. The worst path ran from the input FIFO's read pointer through the 4:1 entry select, the tag table lookup, the bank computation, the bank arbitration and a 256-bit select with its fanout buffers to ``wd_in``::

    u_host_input.read_pointer[0]  ->  u_staging.u_bank0_high.u_macro/wd_in[107]
    data arrival 1028.3 ps, required 863.2 ps (50 ps SRAM setup, 28 ps uncertainty)

The input FIFOs and write queues alone held 6,520 flops, half of the partition's registers.

Both faults had one cause: the write path did its lookup, arbitration and SRAM access in one cycle, and needed a second store of every half to do so. The write path was rebuilt (run 3) with a single store of six entries for each stream, written straight from the link, a lookup in the cycle after capture, and registered per-bank grants that drive the SRAM pins. ``NUM_TAGS`` was set to 40, the low end of the accepted range, because the tag table is about 70 flops a tag and the partition has to fit eight chains of 1,200.

Not checked in this run: clock tree, routing, hold, IR drop.
