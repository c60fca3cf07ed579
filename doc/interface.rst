Colorado-TXG interface
======================

Colorado-TXG reads packet payload from host memory and from the accelerator's HBM and sends each packet, in order within its send queue, on one of four 256-bit transmit streams. Software writes nothing per packet. A descriptor source outside the block sends gather descriptors, and the block issues the reads, puts the returned data back in order and streams it out. This page gives what is seen at the ports and registers of both levels, fully enough to build a testbench from. The plan (Colorado-TXG plan) explains how the block does it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 1.0625 GHz (941.176 ps). Clocks every port but the AHB-Lite port.
   * - ``core_rst_n``
     - in
     - Asynchronous, active low. Reset of the core logic and of the read, descriptor and stream interfaces. The peers of those interfaces share it.
   * - ``fab_clk``
     - in
     - 500 MHz (2 ns), asynchronous to ``core_clk``. Clocks the AHB-Lite port.
   * - ``fab_rst_n``
     - in
     - Asynchronous, active low. Reset of the AHB-Lite slave (``HRESETn``).
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional operation.
   * - ``test_mode``
     - in
     - Test mode. Held at 0 in functional operation. When high, the reset synchronizers are bypassed and the reset pins act directly.
   * - ``scan_in[43:0]``
     - in
     - Scan chain inputs. Chains 0 to 31 run through the partitions (chain ``8p+k`` is chain ``k`` of partition ``p``), chains 32 to 42 through the spine's core logic and chain 43 through its fabric logic.
   * - ``scan_out[43:0]``
     - out
     - Scan chain outputs, in the same order.

Reset behaviour
~~~~~~~~~~~~~~~

Both resets may be asserted at any time, alone or together. Their assertion reaches the spine's logic within two cycles of its own clock, through a synchronizer that asserts at once and one register after it, and the partitions' logic one cycle later through a further register. Every port closes at the same edge as the logic behind it, so ``desc_ready``, ``rready``, ``arvalid``, ``desc_credit`` and the AHB-Lite side close within two cycles and ``tx*_tvalid`` within three. Each is released inside the block on its own clock after a two-flop synchronizer, and released reset is seen by the logic behind a port only after further registers, so the port stays closed for a few cycles after the pin rises.

A core reset (``core_rst_n`` low) must last at least 32 ``core_clk`` cycles and at least 8 ``fab_clk`` cycles. It clears every tag, slot, credit, queue, buffer, counter and register of the core logic (configuration registers return to their reset values) and ends every transfer on the read, descriptor and stream interfaces. Data held in the staging SRAMs is not cleared and is never sent without being written again. While the core logic is in reset, the AHB-Lite slave answers every transfer with an ERROR response.

A fabric reset (``fab_rst_n`` low) must last at least 8 ``fab_clk`` cycles and at least 8 ``core_clk`` cycles. It clears only the AHB-Lite slave. The register file and all traffic go on unchanged. An AHB-Lite write that is in progress when the fabric reset starts either takes effect whole or not at all. No partial or corrupted register write can result. The slave is in reset from the second ``fab_clk`` rising edge after ``fab_rst_n`` falls to the third rising edge after it rises. A transfer sampled at the first edge after the fall is in progress when the reset starts.

While the core reset is asserted, and until the core logic has left reset:

- ``desc_ready`` is low,
- ``host_rready`` and ``dev_rready`` are low,
- ``host_arvalid``, ``dev_arvalid``, ``tx*_tvalid`` and every ``desc_credit`` bit are low.

While the AHB-Lite slave is in reset, ``ahb_hreadyout`` is high, and ``ahb_hresp`` is OKAY as long as no transfer is started, which is the case for a master reset by the same ``fab_rst_n``, since it drives IDLE. An ERROR response whose first cycle is under way when the slave enters reset completes its second cycle, so ``ahb_hresp`` is OKAY from the third ``fab_clk`` edge after ``fab_rst_n`` falls. A transfer whose address phase is sampled while the slave is in reset, including the first three ``fab_clk`` edges after ``fab_rst_n`` rises, ends with the two-cycle ERROR response and has no effect. A transfer sampled at the fourth edge or later is taken as usual.

``desc_ready``, ``host_rready`` and ``dev_rready`` rise between the 4th and the 16th ``core_clk`` rising edge after ``core_rst_n`` rises. The descriptor source then holds two credits for each port.

Descriptor port
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``desc_valid``
     - in
     - A descriptor is offered.
   * - ``desc_ready``
     - out
     - From a register. High whenever the core logic is out of reset.
   * - ``desc_data[127:0]``
     - in
     - The descriptor, below.
   * - ``desc_credit[3:0]``
     - out
     - From registers. Bit ``p`` is high for one cycle each time partition ``p`` takes a descriptor from its queue, and returns one credit for port ``p``.

A descriptor is taken in each cycle in which ``desc_valid`` and ``desc_ready`` are both high. The source holds two credits for each port after reset, spends one for each descriptor it sends for that port, and regains one for each cycle in which ``desc_credit[p]`` is high. It sends a descriptor for port ``p`` only while it holds a credit for port ``p``, so a stalled port never holds up another. A descriptor sent without a credit is dropped, and sets ``DESC_OVERFLOW``, when its port's two-entry queue is full as it arrives, and is otherwise taken. No credit is returned for a dropped descriptor.

A descriptor is one gather segment:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``address``
     - Byte address of the segment's first byte. A segment must not run past byte address 2**64 - 1.
   * - 76:64
     - ``length``
     - Length in bytes, 1 to 4,096.
   * - 77
     - ``source``
     - 0 for host memory (``host_`` port), 1 for device memory (``dev_`` port).
   * - 79:78
     - ``port``
     - Transmit stream, and so the partition, 0 to 3.
   * - 84:80
     - ``queue``
     - Send queue, 0 to 31. Sent as ``tid``.
   * - 85
     - ``last``
     - End of packet. The segment is the packet's last.
   * - 127:86
     - reserved
     - Must be zero.

A packet is one to four segments of one queue, at most 4,096 bytes in all. Its segments are consecutive among the descriptors of their port. The descriptors of one port are therefore a sequence of whole packets, while descriptors of different ports may interleave freely. Segments of any byte address and length are joined into one contiguous byte stream.

A descriptor is malformed when any of these hold:

- ``length`` is 0 or above 4,096, or a reserved bit is set,
- a packet of its port is open (an earlier segment had ``last`` low) and its ``queue`` differs from that packet's,
- it would make the open packet longer than 4,096 bytes or give it a fifth segment.

A malformed descriptor is taken and its credit is returned as usual, but its memory is not read and it is counted in ``BAD_DESCRIPTORS``. If its port has an open packet, that packet is closed at the bytes that it already has: it is sent with ``tlast`` on its last beat and ``tuser`` high on each of its beats. A malformed descriptor never starts a packet.

Read ports
----------

The host read port (``host_``, memory behind PCIe) and the device read port (``dev_``, HBM) are AXI4 read masters with the same signals. The block never writes.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``*_arvalid``, ``*_arready``
     - out, in
     - Read address handshake.
   * - ``*_araddr[63:0]``
     - out
     - Byte address, always 64-byte aligned.
   * - ``*_arid[7:0]``
     - out
     - ``{partition[1:0], tag[5:0]}``.
   * - ``*_arlen[7:0]``
     - out
     - Always 0 (one beat).
   * - ``*_arsize[2:0]``
     - out
     - Always 6 (64 bytes).
   * - ``*_arburst[1:0]``
     - out
     - Always INCR (1).
   * - ``*_rvalid``, ``*_rready``
     - in, out
     - Read data handshake. ``rready`` is from a register.
   * - ``*_rdata[511:0]``
     - in
     - One 64-byte beat, byte ``k`` of the beat at bits ``8k+7:8k``.
   * - ``*_rid[7:0]``
     - in
     - The ID of the read.
   * - ``*_rresp[1:0]``
     - in
     - OKAY or EXOKAY is good. SLVERR and DECERR mark the beat as an error.
   * - ``*_rlast``
     - in
     - Accepted and not used. The block counts beats itself.

Each segment is read in reads of up to eight 64-byte beats. The first read starts at the beat that holds the segment's first byte, each later read starts at the beat after the previous read's last, and a read also ends at each 4 KB boundary, so a 64-byte aligned 512 B segment that crosses no 4 KB boundary is one read wherever it lies. Each read has an ID of its own for as long as it is outstanding, and is issued as one-beat AXI bursts with that ID, in address order. A partition's reads on one read port are issued in descriptor order. As AXI4 requires, bursts of one ID return in the order issued. Bursts of different IDs may return in any order. The partitions' requests are arbitrated round robin for each beat, so a memory that returns bursts in issue order gives the partitions' beats in turn while all of them have reads.

A beat with an error response is accepted like any other, and the packet that it belongs to is sent with ``tuser`` high on each of its beats, with bytes of undefined value in place of the failed data. An ID is outstanding from the cycle in which its read is given a tag, which comes before the read's first address handshake, until the read's slot is freed. An ID is outstanding only on the read port of its read, and a beat with it on the other port is stray. A beat whose ID is not outstanding, or that comes after the last beat of its read, is accepted, dropped and counted in ``STRAY_DATA`` (two for a beat), and no read is affected. A beat with the ID of a read whose address has not yet been sent breaks the AXI protocol, and it is taken as that read's data. A stray beat with an error response counts in ``READ_ERRORS`` as well, and marks no packet.

The memory may hold ``rvalid`` low for any time, and may return a beat in the first cycle after ``rready`` rises. While the beats that a read port is offered go to the four partitions in turn (partition 0, 1, 2, 3, 0 and so on, by ``rid[7:6]``) and every stream is ready, the port takes a beat in every cycle: ``rready`` stays high from the fifth cycle of such a run to its end. Beats for one partition in consecutive cycles can make ``rready`` fall for a cycle. The streams' goal rate of 0.9 beats a cycle needs each read port to accept an address in at least 90% of cycles, since every beat is a burst of its own, and a memory that returns the partitions' beats interleaved, in issue order or in any order that gives no partition more than two beats in a row.

Transmit streams
----------------

There are four AXI4-Stream masters, ``tx0_`` to ``tx3_``, one for each partition. ``tx0`` and ``tx1`` leave the west edge and ``tx2`` and ``tx3`` the east edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``txN_tvalid``, ``txN_tready``
     - out, in
     - Handshake. ``tvalid`` and the payload stay stable until taken.
   * - ``txN_tdata[255:0]``
     - out
     - 32 bytes, byte ``k`` at bits ``8k+7:8k``.
   * - ``txN_tkeep[31:0]``
     - out
     - Valid bytes. All ones but on a packet's last beat, where it is ``2**n - 1`` for ``n`` bytes (1 to 32).
   * - ``txN_tlast``
     - out
     - The packet's last beat.
   * - ``txN_tid[4:0]``
     - out
     - Send queue, constant over a packet.
   * - ``txN_tuser``
     - out
     - Error. Constant over a packet, high when a read of the packet returned an error or the packet was closed by a malformed descriptor.

Byte ``i`` of a packet is carried in beat ``i / 32`` at byte lane ``i mod 32``. The bytes of a packet are those of its segments in descriptor order, each segment's bytes in address order. The packets of one send queue leave in descriptor order. Packets of different queues of one port may leave in any order, but a packet is never interleaved with another: once its first beat has left, every beat up to ``tlast`` belongs to it. A packet starts only when all of its data has been read, so a stream does not wait on memory inside a packet. ``tready`` may be held low for any time, and only that stream waits.

AHB-Lite register port
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``
     - in
     - Slave select.
   * - ``ahb_haddr[11:0]``
     - in
     - Byte address. Bits 1:0 are ignored.
   * - ``ahb_htrans[1:0]``
     - in
     - NONSEQ and SEQ start a transfer; IDLE and BUSY do not.
   * - ``ahb_hwrite``
     - in
     - Write when high.
   * - ``ahb_hsize[2:0]``
     - in
     - Only word transfers (2) are supported. Any other size gets an ERROR response and has no effect.
   * - ``ahb_hwdata[31:0]``
     - in
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - Previous transfer complete.
   * - ``ahb_hreadyout``
     - out
     - From a register. Low while a transfer waits for the core logic.
   * - ``ahb_hresp``
     - out
     - From a register. 0 OKAY, 1 ERROR (two cycles, as AHB-Lite requires).
   * - ``ahb_hrdata[31:0]``
     - out
     - Read data, valid in the cycle in which ``hreadyout`` is high at the end of a read.

A transfer is taken in the cycle in which ``ahb_hsel``, ``ahb_hready`` and ``htrans[1]`` are high. Each transfer is carried to the core logic and back, so it takes several ``fab_clk`` cycles (about six) with ``hreadyout`` low. Transfers are done in order, one at a time. While the core logic is in reset, or when it enters reset during the transfer, the transfer ends with an ERROR response and has no effect. A transfer taken within five ``fab_clk`` cycles after ``core_rst_n`` rises may still end with ERROR, with no effect, and a later one is carried out. A transfer that the core logic has already carried out when the core reset starts may still end with OKAY, and the reset then clears what it wrote. A transfer sampled during or just after a fabric reset is answered as Reset behaviour states. An address with no register reads as zero and ignores writes, with an OKAY response.

Registers
~~~~~~~~~

All registers are 32 bits and lie in the core logic. A read returns the value at the moment that the core logic carries it out. Counters are 32-bit, wrap at 2**32, and are cleared only by a core reset. Bits not named read as zero.

Counters and flags take their events after a fixed delay. ``READ_ERRORS`` and the ``READ_ERROR`` flag take an error beat at the first ``core_clk`` edge after its R handshake. ``PACKETS`` takes a packet at the second edge after the edge at which its ``tlast`` beat is taken. ``STRAY_DATA`` and the ``STRAY_DATA`` flag take a stray half at the third edge after its partition captures it from the link, which for a beat's first half is the fourth edge after its R handshake when the link does not wait for a credit. ``BAD_DESCRIPTORS`` and the ``BAD_DESCRIPTOR`` flag take a malformed descriptor when its partition reaches it, which can be behind a descriptor of the port that waits for a slot or a tag.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5458_4701
     - Block identification.
   * - 0x004
     - ``IDLE``
     - RO
     -
     - Bit ``p`` is high while partition ``p`` holds no descriptor, open packet, tag or slot.
   * - 0x008
     - ``DESC_OVERFLOW``
     - RW1C
     - 0
     - Bit ``p`` is set when a descriptor for port ``p`` was dropped because its queue was full.
   * - 0x100 + 0x20p
     - ``QUEUE_ENABLE``
     - RW
     - 0xFFFF_FFFF
     - Bit ``q`` enables send queue ``q`` of port ``p``. A packet of a disabled queue is read as usual but not started until its queue is enabled. A packet already started is sent to its end.
   * - 0x104 + 0x20p
     - ``POOL_SIZE``
     - RW
     - 0x0000_1828
     - Bits 6:0 the host pool, bits 14:8 the device pool, in 512-byte slots. A write is refused, with no change and ``POOL_REFUSED`` set, when either size is below 15, the sum is above 64, or the port is not idle.
   * - 0x108 + 0x20p
     - ``FLAGS``
     - RW1C
     - 0
     - Bit 0 ``POOL_REFUSED``, bit 1 ``READ_ERROR`` (an error response), bit 2 ``BAD_DESCRIPTOR``, bit 3 ``STRAY_DATA``. Writing 1 clears a bit.
   * - 0x10C + 0x20p
     - ``PACKETS``
     - RO
     - 0
     - Packets sent (beats with ``tlast`` taken).
   * - 0x110 + 0x20p
     - ``READ_ERRORS``
     - RO
     - 0
     - Beats with an error response.
   * - 0x114 + 0x20p
     - ``BAD_DESCRIPTORS``
     - RO
     - 0
     - Malformed descriptors.
   * - 0x118 + 0x20p
     - ``STRAY_DATA``
     - RO
     - 0
     - Half-beats dropped because their ID was not outstanding or they came after the last beat of their read.

Pools and order
~~~~~~~~~~~~~~~

Each port reads into 64 staging slots of 512 bytes, split into a host pool and a device pool. Each read takes a slot from the pool of its source and a tag, and both are free again once the read's last half has been read out of staging for the stream. The stream's output pipeline holds at most eight halves, so at most eight reads more than a pool's size can lie between their first address handshake and the stream beat that carries their last byte. A port has 40 tags, so at most 40 of its reads are outstanding at once, whatever its pools hold. Reads are given slots and tags strictly in descriptor order, so a descriptor waits while the pool of its source is empty or every tag is in use, and so do all descriptors of its port behind it. The smallest pool of 15 slots holds the largest packet (four segments, each starting at the last byte of a 4 KB page, need 15 reads), so a port never deadlocks while its queues are enabled. A disabled queue holds its slots, and can stop its port once it has taken a pool.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- Two descriptors for different ports: independent. Their reads may be issued and their packets sent in any order.
- A register write and traffic: a ``QUEUE_ENABLE`` write takes effect for the packets that its port has not yet chosen to send. The drain and the stream's output pipeline hold up to eight packets already chosen, so up to eight packets of a queue that has just been disabled can still leave, besides a packet whose first beat has been offered on the stream. A ``POOL_SIZE`` write is taken only on an idle port, so it never meets traffic of that port. Counter increments in the cycle of a read are seen by the next read.
- A ``POOL_SIZE`` write and a descriptor for its port that arrive together are taken in either order.
- A ``FLAGS`` write of 1 in the cycle in which the same flag is set again leaves the flag set.
- Two AHB-Lite transfers: done in order, one at a time.
- An AHB-Lite transfer and a core reset: the transfer ends with ERROR and has no effect.
- An AHB-Lite write and a fabric reset: the write takes effect whole or not at all.
- Beats of different reads on one read port: taken in the order presented, and the order does not matter.
- In a partition, the host and device streams and the drain all meet on the four staging banks. Their order is free at the ports, because each read's data goes to its own slot and a packet is sent only once complete.

Partition ports
---------------

``txg_part`` is one transmit port, placed four times. Its ports all run on ``core_clk``, every input and output is registered close to its pin, and each link with the spine runs on credits, so it is timed as short paths between flops of the two levels.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock.
   * - ``rst_n``
     - in
     - Synchronous reset, active low, from a spine register.
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - Scan. Eight chains.
   * - ``desc_valid``, ``desc_data[86:0]``, ``desc_ready``
     - in, in, out
     - Next descriptor from the spine's queue for this port. Bits 85:0 are as at the top, and bit 86 is set when any reserved bit was set. ``desc_ready`` is from a register.
   * - ``host_req_valid``, ``host_req_addr[63:6]``, ``host_req_beats[2:0]``, ``host_req_tag[5:0]``
     - out
     - A read of ``host_req_beats + 1`` beats from beat address ``host_req_addr``, on two request credits.
   * - ``host_req_credit``
     - in
     - One request credit returned.
   * - ``host_rd_valid``, ``host_rd_data[255:0]``, ``host_rd_tag[5:0]``, ``host_rd_error``, ``host_rd_slack[2:0]``
     - in
     - One half-beat of read data, on six link credits. ``host_rd_slack`` is the number of cycles left before the half must be written to staging.
   * - ``host_rd_credit``
     - out
     - One link credit returned.
   * - ``dev_*``
     -
     - The same for the device read port.
   * - ``tx_tvalid``, ``tx_tready``, ``tx_tdata[255:0]``, ``tx_tkeep[31:0]``, ``tx_tlast``, ``tx_tid[4:0]``, ``tx_tuser``
     - out, in, out
     - The transmit stream, as at the top.
   * - ``cfg_queue_enable[31:0]``, ``cfg_host_slots[6:0]``, ``cfg_dev_slots[6:0]``
     - in
     - Configuration from the register file.
   * - ``idle``
     - out
     - As the ``IDLE`` bit.
   * - ``event_packet``, ``event_bad_desc``, ``event_stray[1:0]``
     - out
     - One-cycle pulses for the counters and flags (``event_stray`` bit 0 for a host half, bit 1 for a device half). Error responses are counted in the spine.
