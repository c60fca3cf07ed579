Colorado-TXG plan
=================

Colorado-TXG is the transmit gather engine of the DPU's RDMA path. It takes gather descriptors, reads the payload of each packet from host memory (over PCIe) or from the accelerator's HBM, and sends the packet, in order within its send queue, on one of four 256-bit AXI4-Stream ports, one for each 200G port. The chip has two of these blocks. We build it in ASAP7 at 1.0625 GHz (941.176 ps) as one hardened partition, ``txg_part``, placed four times around a spine of standard cells in ``txg_top``. What is seen at the ports and registers is specified in the Colorado-TXG interface. This page explains how the block works and derives its sizes, floorplan, clocking and budgets.

Data flow
---------

A descriptor enters the spine's ``desc_router``, which registers it at the port and queues it for the partition that its ``port`` field names. In the partition the ``splitter`` cuts each segment into reads and gives each read, in descriptor order, a tag and a 512-byte staging slot from the pool of its source. A read starts where the previous read of its segment ended and takes up to eight 64-byte beats, and it also ends at a 4 KB boundary. The partition sends the read to the spine's ``read_arbiter`` for its memory, which issues each of its beats as an AXI burst of its own under the read's ID, ``{partition, tag}``.

Read data returns in any order of IDs. The spine's ``read_router`` writes each beat into the buffer of the partition that the ID names and sends it on as two 256-bit halves over a link that runs on credits. The partition captures each half into a store, looks up its tag in the next cycle to find the half's bank and word from the read's slot, and writes the half into the staging SRAMs when the bank arbitration grants it. When every read of a packet has been written and the packet is closed, the ``drain`` reads the packet back at one half a cycle, and the aligner packs its bytes into 32-byte beats for the stream. Slots and tags return to their free lists as the drain passes them.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Cells, requirements' estimate
     - Cells, locked plan
     - Cells, synthesis
   * - ``txg_top``
     - The spine (``txg_spine``, flattened into the top at synthesis) and four ``txg_part`` instances, ``u_part0`` to ``u_part3``
     - 14,000 of its own
     - 28,000
     - 29,139 with 11,448 flops
   * - ``txg_part``
     - One transmit port with eight ``fakeram_256x128``
     - 26,000
     - 52,000
     - 39,207 with 9,203 flops

Most of the spine is its read buffers, and each read router alone has 4,225 flops, which is why the spine is about twice the requirements' estimate. The partition is instantiated with no parameter override. Its size follows the tag count ``NUM_TAGS`` in ``txg_pkg``, which is 40, the low end of the accepted range of 40 to 64. We chose the low end because the tag table costs about 70 flops a tag and the partition has to fit eight scan chains of 1,200 flops. The RTL is written to work at every value in the range, but only 40 is built and run.

.. list-table:: Spine units
   :header-rows: 1

   * - Unit
     - Job
   * - ``reset``
     - Synchronizes ``core_rst_n`` and ``fab_rst_n`` and registers the core reset once more near each partition, where it drives the partition's ``rst_n``.
   * - ``desc_router``
     - Registers each descriptor at the port, writes it into a two-entry queue for its port and pulses ``desc_credit`` when the partition takes it.
   * - ``read_arbiter`` (host, device)
     - Holds two requests for each partition and issues each beat as a one-beat burst, round robin over the partitions. Returns a request credit when a request's last beat is issued.
   * - ``read_router`` (host, device)
     - Writes each R beat into its partition's ``read_buffer`` of two pairs of halves, sends the halves on link credits and drives ``rready`` from a flop.
   * - ``reg_file``
     - The registers of the interface, on the core clock. Drives the ``cfg_*`` inputs of the partitions and counts their events.
   * - ``ahb_slave``
     - The AHB-Lite slave, on the fabric clock. Passes each transfer to ``reg_file`` by a four-phase handshake.

.. list-table:: Partition units
   :header-rows: 1

   * - Unit
     - Job
   * - ``splitter``
     - Checks each descriptor, cuts segments into reads and sends them on two request credits once a tag and a slot are granted.
   * - ``credits``
     - Counts the host and device pools against ``cfg_host_slots`` and ``cfg_dev_slots``. Slots come from one free list of 64 and tags from one free list of ``NUM_TAGS``.
   * - ``link_input`` (host, device)
     - The store of six halves for its stream, written straight from the link. Looks up each half's bank and word in the cycle after capture, and frees the entry and returns its link credit when the half is written.
   * - ``tag_table``
     - For each tag its slot, source, queue, next half, halves written, beats, byte range, error and packet flags. For each queue a list of its tags in descriptor order.
   * - ``staging``
     - The two ``link_input`` stores, the bank arbitration (``staging_bank_arbiter``) and its grant registers, the eight SRAM wrappers, the read select, the capture register, the aligner and the stream output register.
   * - ``drain``
     - Picks, round robin, an enabled queue whose head packet is closed and complete, sends that packet to ``tlast``, and frees each slot and tag after its last half is read.

Read data path
--------------

The read data path sets the credit pools, so it has a fixed bound. Each half of a beat must be written to its bank by edge 6 (``WRITE_DEADLINE``), counting the R handshake at the top's port as edge 0. With no waits the path is as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Half 0
     - Half 1
   * - 0
     - R handshake. The beat is written into the spine buffer of partition ``rid[7:6]`` and half 0 is sent on the link in the next cycle.
     -
   * - 1
     - Captured into a free entry of the store with slack 5. Looked up and granted in the following cycle.
     - Sent with slack 4.
   * - 2
     - The registered grant drives the SRAM pins.
     - Captured, looked up and granted.
   * - 3
     - Written to its bank. The link credit leaves the partition.
     - The registered grant drives the SRAM pins.
   * - 4
     -
     - Written to its bank.
   * - 6
     - Deadline.
     - Deadline.

So a half is written two edges after its capture at the earliest, and half 0 may wait three cycles and half 1 two, in the spine buffer and at the bank together. The spine tells the partition how much of the budget is left in ``*_rd_slack``, which is ``5 - age`` for a beat that has waited ``age`` cycles in the buffer (saturating at 0). At capture the partition turns it into a deadline against its free-running ``now`` counter, ``now + slack + 1``, which is the value of ``now`` in the cycle that starts at the last edge at which the half may be written. In the lookup cycle ``deadline - now`` therefore equals the slack.

Each stream has a store of ``LINK_CREDITS`` = 6 entries. A half from the link is written straight into a free entry at the edge at which the partition captures it. The entry was chosen by a registered one-hot pointer a cycle earlier, so the only path from the pin is the data wire. In the next cycle the tag table gives the read's slot ``s`` and the index ``j`` of the half within the read, and advances ``j``. The entry stores its bank ``(s + j) mod 4`` and word ``4s + j/4`` at the next edge and is then ready for the arbitration. Halves of one tag arrive in order because bursts of one ID return in order. A half whose tag is not outstanding, or whose ``j`` would pass the read's length, frees its entry at once, returns its credit and is counted as stray.

``staging_bank_arbiter`` decides the access of all four banks for the next cycle from registered state only. Its candidates are the drain's read, which comes from the drain's flops, and every ready entry of both streams. A grant writes two edges later, so a stored half is urgent when ``deadline - now`` is 2 or less. At each bank an urgent write goes first (the earlier deadline, host first on a tie), then the drain's read, then the other writes. Each stream writes at most one half a cycle, its oldest half that the banks allow, or its next oldest when the other stream wins that bank. The grants are registered and drive the SRAM pins in the following cycle through one-hot AND-OR selects, and the SRAM writes at the next edge. The entry is freed at that edge, and its credit pulse leaves the partition from a flop at the same edge. Staging reports each write to the tag table, which counts halves written, and a read is complete when its count reaches twice its beats.

The half being looked up can be granted in its lookup cycle as well. This bypass is what keeps a half that never waits at two edges from capture. It takes the grant when its bank has no other candidate and its stream has no ready half. A half with slack 3 or less is urgent on arrival, a cycle earlier than a stored half, and it then takes its bank from every other access unless its stream already has an urgent half waiting (host first when both streams' arrivals want one bank). This is needed because under steady traffic the spine sends a beat's halves with slack 3 and 2, and a stream writes only one half a cycle, so both halves must go in their lookup cycles.

This path does not meet the bound in every case, and the bound is open. The pipeline model (``model/txg_pipeline.m``) follows the arbiter's rules line by line and finds a half written after edge 6 in a six-cycle trace: the drain holds bank 0 while both streams queue halves for it, and two urgent halves with one deadline meet there. The staging unit bench also writes halves after edge 6 under bank conflicts. A stream writes one half a cycle, so a half that loses its bank once keeps its stream a cycle behind until the link pauses. Meeting the bound needs a shorter write path, for example the next half's tag sent on the link a cycle ahead so that the lookup is done before capture, or two writes a cycle for each stream. Either is an architecture change and needs its own review. The bound is not relaxed in the meantime, because the pools are sized on it.

Read buffers and the link
~~~~~~~~~~~~~~~~~~~~~~~~~

Each read router has a ``read_buffer`` of two pairs of halves for each partition. A beat is written whole at its R handshake into a free pair, and the oldest half is sent on the link in every cycle in which the spine holds a link credit for that partition. ``rready`` comes from a flop. It is set for the next cycle only when every partition's buffer can take a whole beat, so nothing is ever dropped.

A buffer can take a beat when at most ``WRITE_DEADLINE - 4`` = 2 halves would be ahead of it, counting this cycle's write and send and also next cycle's send, which is certain whenever the buffer is not empty and a credit is held. The limit comes from the write path. A beat taken with ``h`` halves ahead has its second half sent ``h + 1`` cycles after the handshake, captured a cycle later and written two edges after that, at edge ``h + 4``, so ``h`` is at most 2 for edge 6. Two halves ahead and the beat itself make the two pairs.

A partition's link carries one half a cycle, which is half a beat, so beats for one partition in consecutive cycles fill its buffer and the limit then refuses a beat. Each read port must carry 0.9 beats a cycle, so the beats of the four partitions have to arrive interleaved. The arbiter sees to that for the memories that the goal is measured with. It issues every beat as a burst of its own, round robin over the partitions that have a read, so a memory that returns bursts in issue order gives the partitions' beats in turn, and a memory that interleaves IDs has no longer burst of one partition to return. A memory that gathers several beats of one ID before it returns them still makes runs of one partition, and the port then slows down (Colorado-TXG design review, T3). A new beat then rarely finds a half of its partition ahead of it, so its halves reach the partition with slack 5 and 4. They are not urgent on arrival, and the drain's reads go ahead of them at the banks (Staging slots and banks).

In run 23 the workload run, whose memory interleaves beats of different IDs, measures 0.999 beats a cycle and the whole-burst run, whose memory returns each burst whole in issue order, 1.000, against 0.9, with ``rready`` low in 6 and 11 cycles of the host port's run. With bursts of up to two beats the whole-burst run gave 0.642 on the same memory. Every burst gave one partition two beats in a row, and the beats that one partition alone had queued came back as a run. The drain also lost about 9% of its reads to urgent writes, which held the interleaved rate at 0.878 (runs 4 and 23). One-beat bursts double the bursts on the AR channel, which must take one burst a cycle at the full rate, and the outstanding bursts that the memories must accept (Colorado-TXG integration notes).

Staging slots and banks
-----------------------

A partition has 64 slots of 512 bytes (16 halves), 32 KB in all, in four banks. Each bank is two ``fakeram_256x128`` used side by side as 256 words of 256 bits, with the low 128 bits of a word in one macro and the high 128 bits in the other. Half ``j`` of slot ``s`` lives in bank ``(s + j) mod 4`` at word ``4s + j/4``. Beat ``k`` of a read is halves ``2k`` and ``2k+1`` of its slot.

For example, slot 5 uses words 20 to 23 of each bank. Its half 0 is in bank 1, word 20, half 3 in bank 0, word 20, half 4 in bank 1, word 21, and half 15 in bank 0, word 23. The two halves of a beat arrive a cycle apart and go to different banks, and the drain, reading a slot in order, visits each bank once every four cycles. At the full rate each bank sees 0.225 drain reads and 0.1125 writes from each stream a cycle, so it is busy 45% of the time.

Sizes
-----

Tags and pools
~~~~~~~~~~~~~~

At 0.9 beats a cycle a port sends 28.8 bytes a cycle, which for the 512 B packets of the rate target is 0.05625 packets a cycle, half of them from each memory. A 64-byte aligned 512 B segment is one read, so each memory serves 0.028 reads a cycle for each partition. Little's law gives the tags and slots busy on average from the life of a read, counted from the grant of its tag and slot to the drain's read of its last half.

.. list-table::
   :header-rows: 1

   * - Cycles of a read's life
     - Host
     - Device
   * - From the grant through the request register, spine queue and arbiter to the AR register
     - 4
     - 4
   * - Wait in the spine queue behind the partition's previous read, eight turns of the arbiter
     - 35
     - 35
   * - The other seven beats, at the partition's share of the port (one beat in 4.4 cycles)
     - 31
     - 31
   * - Memory latency
     - 600
     - 150
   * - The last beat, and the write of its halves
     - 7
     - 7
   * - Drain of 16 halves
     - 16
     - 16
   * - Life before any wait for the drain
     - 693
     - 243
   * - Busy tags and slots (0.028 a cycle times the life)
     - 19.5
     - 6.8

That is about 26 busy tags. The remainder covers the wait of a complete packet for the drain, which is busy 90% of the time at the full rate. With 40 tags the spare 14 cover an average wait of about 240 cycles for each read, with 48 about 390 and with 64 about 670. The reset pools of 40 host and 24 device slots hold about twice the busy host slots and more than three times the busy device slots. The partition is built with 40 tags (Levels and units), and the workload runs measure the rate at that count.

The smallest pool
~~~~~~~~~~~~~~~~~

A packet is sent only when all of its data is in staging, so one packet must fit in each pool at once. The worst packet is four segments that each start at the last byte of a 4 KB page. Each segment's first read then carries one byte, and the rest needs one read for each 512 bytes started.

.. list-table::
   :header-rows: 1

   * - Segment
     - Address
     - Bytes
     - Bytes of each read
     - Reads
   * - 1
     - 0x0FFF
     - 1,026
     - 1, 512, 512, 1
     - 4
   * - 2
     - 0x1FFF
     - 1,026
     - 1, 512, 512, 1
     - 4
   * - 3
     - 0x2FFF
     - 1,026
     - 1, 512, 512, 1
     - 4
   * - 4
     - 0x3FFF
     - 1,018
     - 1, 512, 505
     - 3
   * - Packet
     -
     - 4,096
     -
     - 15

No packet needs more, because four single-byte reads leave at most 4,092 bytes, which four segments cannot spread over more than eleven further reads. So each pool must hold at least 15 slots, and the register file refuses a smaller one. Note that this count assumes that the count of eight beats restarts with each read. If it ran from the segment's first beat across a 4 KB cut, a segment starting at 0x0FFF would be cut at 0x1000 and then at 0x11C0, and the same packet could need 16 reads.

With pools of 15 or more the port cannot deadlock while its queues are enabled. A packet's segments are consecutive among its port's descriptors, and reads take slots in descriptor order, so when the splitter waits for a slot each earlier packet has all of its slots. Those packets complete and drain, which frees all slots but the ones that the waiting packet holds, and it needs at most 15.

Credits
~~~~~~~

Link credits are six for each partition and read port, one for each entry of the partition's store. A credit spent in cycle ``t`` is counted by the spine again at edge ``t+4`` at the earliest. The half is captured at edge ``t+1``, looked up and granted in cycle ``t+1``, drives the SRAM pins in cycle ``t+2`` and is written at edge ``t+3``, where its credit pulse leaves the partition. Four credits therefore keep the link at one half a cycle while no half waits, and the other two let it run on through two cycles in which halves wait for their banks.

Request credits are two for each partition and read port. A request's round trip is four cycles when the arbiter is free (into the spine queue, out to the AR register with its credit pulse, back into the partition and on to the next request) and seven when it waits three turns for the other partitions. A partition that sends one-beat reads at its full share of the port (0.225 a cycle) then needs 0.225 times 7, about 1.6 credits. With 512 B reads the second credit holds the next read in the spine while the current read's eight bursts go out.

Descriptor credits are two for each port. A descriptor sent in cycle ``t`` is registered at edge ``t+1`` and queued at ``t+2``, the partition takes it at ``t+3``, and the credit pulse follows from a flop, so the source can send on that credit again about five cycles after it first spent it. Two credits give a port two descriptors in about five cycles, well above the one in 18 cycles that the workload needs, and the spine's queue has one entry for each credit, so a descriptor sent on a credit always has room.

Drain read path
~~~~~~~~~~~~~~~

The drain's read is granted in the bank arbitration in cycle ``c``, like a write. The registered grant drives the SRAM address in cycle ``c+1``, the SRAM reads at edge ``c+2``, and ``rd_out`` is valid in cycle ``c+2`` only. The 4:1 bank select and the capture register must finish by edge ``c+3``. Taking the read into the arbitration makes the path from the drain to the stream a cycle longer than in the first write path. The aligner gives the drain four credits, enough for one read a cycle through the access and read stages, and the pipeline from the drain to the stream holds at most seven halves. The ASAP7 SRAM has only a typical Liberty view, with a clock-to-output of 218 ps, which sign-off derates by 10% at SS and FF. All figures in this budget are estimates until signoff timing measures the path at SS.

.. list-table::
   :header-rows: 1

   * - Part of the cycle
     - ps
   * - Cycle
     - 941
   * - Setup uncertainty
     - 28
   * - SRAM clock to ``rd_out``
     - 240
   * - Wire from the SRAM pins to the select, up to about 140 um (allowance)
     - 150
   * - 4:1 select of 256 bits (allowance)
     - 100
   * - Setup of the capture register (allowance)
     - 50
   * - 5% OCV on the wire and select
     - 13
   * - Left for clock skew and margin
     - 360

The SRAM clock pins hang on the register tree, so the SRAMs and the capture register share their tree up to its last levels.

Partition outline
~~~~~~~~~~~~~~~~~

The partition was planned at 54% utilization with the macros counted. The eight SRAMs are 16.72 by 84 um each, 11,236 um\ :sup:`2` together, so the core area is

   A = (11,236 um\ :sup:`2` + N x a) / 0.54

where ``N`` is the cell count and ``a`` the average cell area, both from synthesis. The first RTL (run 1) gave 53,824 cells with 12,272 flops. The second write path and 40 tags brought the partition to 39,207 cells with 9,203 flops.

At RTL freeze, synthesis gives 39,918 cells and 16,830.8 um\ :sup:`2` with the SRAMs, so the cells take 5,595.0 um\ :sup:`2`. The scan swap replaces each of the 9,203 flops by a scan flop 0.073 um\ :sup:`2` larger, 671.8 um\ :sup:`2` in all. The core then needs

   A = (11,235.8 + 5,595.0 + 671.8) um\ :sup:`2` / 0.54 = 32,412 um\ :sup:`2`

which at 2:1, with the long edge against the spine, is 127.3 by 254.6 um. On the 1.728 by 2.16 um grid (sites, rows and the M1 to M7 pitches in both orientations) the core is 127.872 by 254.88 um (32,592 um\ :sup:`2`, 53.7% before the tree and repair buffers), and with margins of 1.728 um east and west and 2.16 um north and south for the pins and end caps the die is **131.328 by 259.2 um**.

Floorplan
---------

Floorplan
---------

Partition
~~~~~~~~~

The master is drawn with the spine on its west edge. The eight SRAMs stand upright in two rows of four, one row along the north end of the core and one along the south end, with their pins facing west. Banks 0 to 3 are the columns from west to east, with the low 128 bits in the north row and the high 128 bits in the south. Banks 1 to 3 have a channel of 10.8 um on their pin side for their own registers. Bank 0's channel takes the rest of the width, 26.4 um, since it also carries every spine pin that faces an SRAM row north or south to the middle band: over the rows' outer ends the SRAM owns M2 to M4 and the top owns M6, so no partition signal crosses an SRAM there. With channels of equal width (14.7 um) the first global route overflowed in 407 gcells, almost all in the bands over bank 0; with these it had none (run 7). The band between the rows holds the two stores and the bank grants on the west, the tag table, credits and splitter in the middle, and the read select, capture register, aligner and stream output register on the east.

A third of the partition's M6 belongs to the top, in two bands of a sixth of the height (45.36 um) at the north and south ends, where the top runs the host and device buses from their edge pins to the spine. The bands lie over the SRAM rows. The partition routes its signals on M2 to M6 and keeps them out of M6 in the bands, while its M6 power straps and supply pins continue through the bands and count in the reserved third. Without them, the SRAMs under the bands would draw their current over more than 40 um of M5.

.. list-table:: Partition pins (master orientation)
   :header-rows: 1

   * - Edge
     - Span (fraction of the height from the south)
     - Pins
     - Count
   * - West
     - 0.03 to 0.28
     - ``dev_rd_*``, ``dev_rd_credit``
     - 268
   * - West
     - 0.29 to 0.38
     - ``dev_req_*``, ``dev_req_credit``
     - 69
   * - West
     - 0.39 to 0.48
     - ``desc_*``, ``rst_n``
     - 90
   * - West
     - 0.495 to 0.505
     - ``core_clk``
     - 1
   * - West
     - 0.52 to 0.61
     - ``cfg_*``, ``idle``, ``event_*``, scan
     - 68
   * - West
     - 0.62 to 0.71
     - ``host_req_*``, ``host_req_credit``
     - 69
   * - West
     - 0.72 to 0.97
     - ``host_rd_*``, ``host_rd_credit``
     - 268
   * - East
     - 0.34 to 0.66
     - ``tx_*``
     - 297

Pins in the bands are on M4. The north and south edges have none.

Top
~~~

The top is 336.960 by 537.840 um. The spine runs north to south in the middle, 53.568 um wide, and the partitions stand in mirrored pairs on either side, each with its master's west edge against the spine. The north and south partitions of a pair are 10.8 um apart, within the 12 um limit. Across, two partitions, the spine and a column of rows outside each partition for the stream ports' buffers (5.184 um) come to 326.592 um, and down, two partitions and the channel come to 529.200 um, with margins of 5.184 and 4.320 um for the pins. The spine was 39.744 um wide until run 9: its fences then held 67 to 71% of cells after global route and detailed routing did not converge, so it grew by eight grid columns and its fences are sized for 45% of their area in cells. Every instance is placed on the 1.728 by 2.16 um grid, so sites and tracks line up in both orientations.

.. list-table::
   :header-rows: 1

   * - Instance
     - Port
     - Place
     - Orientation
   * - ``u_part0``
     - 0
     - north-west
     - MY
   * - ``u_part1``
     - 1
     - south-west
     - MY
   * - ``u_part2``
     - 2
     - north-east
     - R0
   * - ``u_part3``
     - 3
     - south-east
     - R0

MY keeps north and south, so the host links of all four partitions are at their north ends and the device links at their south ends. The host read registers and the AHB-Lite slave sit at the north end of the spine, the device read registers at the south end, and the descriptor router, read arbiters and register file near the middle. Each partition's reset register sits beside its ``rst_n`` pin. The host port, descriptors, AHB-Lite, clocks, resets and test pins are on the north edge, the device port on the south edge, and each stream on the outer edge level with its partition's ``tx_*`` pins. The top routes signals up to M7, and M8 and M9 carry power.

Clocks and modes
----------------

One ``core_clk`` tree runs from the pin at the north edge, above the spine, down the middle of the spine to a central point between the pairs, and from there in an H to the four partition clock pins and to the spine's own leaves. The partition clock pins sit at mid-height on the spine edge, so all four are about 150 um from the central point and about 410 um of tree from the pin. Each partition's tree is built once in the master, so the west copies carry a mirrored tree. The SRAM clock pins are leaves of the register tree. ``fab_clk`` clocks only the AHB-Lite side at the north end of the spine.

.. list-table:: Clock latency budget, and the figures measured so far at SS
   :header-rows: 1

   * - Segment
     - Budget (ps)
     - Measured (ps)
   * - ``core_clk`` pin to each partition's clock pin
     - 300
     - 225.2 (south) and 229.9 (north) at the branch roots, flat, extracted (run 22)
   * - Partition clock pin to its flops and SRAM clock pins
     - 250
     - 269.3 to 271.5 mean, flat, extracted (run 22)
   * - Insertion at the partitions' flops
     - 550
     - 501.8 to 577.1, flat, extracted (run 22)
   * - Insertion at the spine's flops, balanced to the partitions'
     - 550
     - 491.6 to 552.9, median 526.6, flat, extracted (run 22)
   * - Insertion limit
     - 600
     -
   * - Skew across both levels (limit 100)
     - under 60
     - 85.4 at SS, 73.4 at TT, 75.3 at FF (run 22)

All figures are at SS unless named. Insertion meets the limit, 23 ps under it, and skew meets it at every corner, though above its share: the partition's tree takes about 20 ps more than its share, and the partitions' latest registers come about 50 ps after the spine's median. In run 19 eleven spine leaves behind one long resizer wire came 40 to 65 ps after the port registers' mean, and skew missed at TT and FF; the top's third ECO round drives them from a buffer at their centre (record "Run 20: the top's late leaves behind a driver of their own"). Its fourth round hangs port registers still more than 40 ps late on a nearer leaf below the same clock gate; after its route those eleven leaves came about 11 ps later again, with the 133 um clock wire that feeds their driver, and the latest port register stood 49 to 56 ps after the mean, over the 47 ps that the port budgets allow (record "Run 21: the top's late port registers on a nearer leaf"). That wire had no non-default rule and coupled 78% of its capacitance to data wires beside it; the fifth round gives it the tree's rule of double spacing, and every port register now lies within 30 ps of the mean at every corner (record "Run 22: the long clock wire ahead of the late leaves under the tree's rule"). The partitions' branch is balanced to the spine's mean twice: by the tree stage on placement estimates, which read its long upper-layer wires about 45 ps slower than extraction, and again on the extracted parasitics of the routed top (record "Run 19: the top's clock branch balanced on whole parasitics").

Each partition's SDC states the top's 300 ps as the source latency of ``core_clk``, and the flat extracted latency from the top's pin to each partition's clock pin must lie within 25 ps of it (275 to 325 ps). Each partition port is registered within a few microns of its pin, so the paths between the levels are short flop-to-flop paths that are timed with both trees in view.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``core_clk``
     - ``fab_clk``
   * - ``func``
     - 0
     - 0
     - 941.176 ps
     - 2 ns, asynchronous
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns

Each mode has its own SDC, with 28 ps of setup and 8 ps of hold uncertainty. Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF (0.77 V, 0 C). The SRAMs, which have only a typical view, are derated by 10% at every corner.

Port budgets
------------

Each input and output of the partition is registered close to its pin, so one budget serves all ports and all four placements. The longest path outside the partition belongs to the placements farthest from their read registers, the host links of ``u_part1`` and ``u_part3`` and the device links of ``u_part0`` and ``u_part2``, which reach the spine's end over about 300 um. The other ports meet the spine near its middle, about 130 um from every partition, and the stream leaves a few microns from the top's pin, whose own budget is 375 ps.

We give the outside 55% of the period, 518 ps. It covers the spine register's clock-to-output and the buffer select (about 110 ps), about 300 um of repeated wire (about 210 ps) and about 200 ps for the difference between the levels' trees and OCV, all estimated. The partition keeps 941 - 518 - 28 = 395 ps for the port buffer, the wire to its register and the setup, or on an output for the clock-to-output and the wire to the pin.

.. list-table:: Partition budgets, counted from the mean clock arrival at the registers
   :header-rows: 1

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
   * - Signal ports in ``func``
     - 0 to 518
     - 0 to 518
   * - Signal ports in ``shift``
     - 0 to 5,500
     - 0 to 5,500

The minimum is 0 on both levels, so each level meets hold at the boundary on its side of the pins, and the flat run checks the two together at both corners. Hold buffers must stay under 10% of the cell area. The top's own budgets are in the Colorado-TXG integration notes (Port budgets).

Power
-----

The static drop is at most 3% on each rail, shared between the levels because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Grid
   * - ``txg_part``
     - 1% (about 7 mV)
     - Rails on M1 and M2, M5 and M6 straps at a 5.4 um pitch over the whole outline, the bands and SRAMs included. The M6 straps are the supply pins. M5 straps that cross an SRAM drop onto its M4 supply pins.
   * - ``txg_top``
     - 2% (about 14 mV)
     - The spine's rails and straps as in the partition. M7 straps in VDD and VSS pairs at 10.8 um land on the partitions' M6. M8 carries no signals and has 2 um straps at 10 um for each rail. M9 has 2 um straps at 25 um for each rail, half the chip's bump pitch of about 50 um, so every bump has a strap under it. With M7 spread evenly and M8 like M9, the drop was 8.0% on VDD (record "Run 11: timing ECOs at both levels and the top's grid").

Each SRAM counts 3.5 mW, which is 28 mW for a partition and 112 mW for the block. The cells' power comes from the workload's activity and is measured in runs.

Scan
----

Full scan uses ``SDFHx*`` flops. Our own odb script swaps them in after floorplan, because OpenROAD's ``scan_replace`` crashes on ASAP7, and stitches the chains after global placement. Each chain stays in one clock domain and holds at most 1,200 flops, so it loads in 12 us at 100 MHz. A partition has eight chains (``scan_in[7:0]``, ``scan_out[7:0]``), which hold up to 9,600 flops. The first RTL had 12,272 flops and needed chains of 1,601 (run 1), half of them in its input FIFOs and write queues. The second write path replaced both with the two stores, and with 40 tags the partition has 9,203 scan flops, at most 1,151 a chain. At the top, chain ``8p+k`` is chain ``k`` of partition ``p``, chains 32 to 42 run through the spine's core logic and chain 43 through its fabric logic.

The reset synchronizers stay out of the chains, since they are the only flops with an asynchronous reset and no ASAP7 scan flop has one. In ``test_mode`` they are bypassed and the reset pins act directly. Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``clock_gate``, with the test enable on ``scan_en``, so every gated register shifts.

Resets
------

Each reset enters the spine asynchronously, asserts at once and is released on its own clock after a two-flop synchronizer. One more flop follows, so that the reset seen by the logic also asserts on the clock and all synchronous reset flops clear on the same edge. A core reset reaches the spine's logic through that flop and each partition through one more register beside it. So the spine's logic clears at the second core edge after the pin falls and the partitions' logic at the third. The spine's ports close with its logic, within two cycles, and ``tx*_tvalid``, which comes from a partition register, within three. On release the spine keeps its ports closed for two more cycles, while the partitions leave reset behind their own register, so ``desc_ready``, ``host_rready`` and ``dev_rready`` rise at the sixth edge at the earliest. The interface gives what each reset clears (Colorado-TXG interface, Reset behaviour). In short, a core reset clears the whole core logic and ends the traffic, while a fabric reset clears only the AHB-Lite slave.

The minimum lengths come from the four-phase handshake between the AHB-Lite slave and the register file. The fabric side holds the address, write data and direction in registers that no reset clears, so a fabric reset cannot change a transfer that the core side is already using.

A core reset must last until the fabric side has let go of any transfer. The core's reset flop asserts at the first core edge. The fabric side sees it through its synchronizer (up to three fabric edges), ends a waiting transfer with its two-cycle ERROR response and drops ``request``. The core side must see ``request`` low through its own synchronizer (up to three core edges) before it leaves reset, or a stale request would look like a new one. That is five fabric cycles and four core cycles, about 14 ns. The specification asks for 32 core cycles and 8 fabric cycles, which is about twice this in time and three fabric cycles in hand. Both counts are given because the clocks are independent, and at 1.0625 GHz and 500 MHz the 32 core cycles bind.

A fabric reset must last until the core side has finished with the held transfer. The fabric logic clears at the second fabric edge, and ``request`` falls with it. A request that had just risen may still be taken by the core side, which needs up to three core edges to see it, one to do the access and raise ``acknowledge``, up to three to see ``request`` low and one to drop ``acknowledge``. The fabric side's synchronizer for ``acknowledge`` restarts with the reset, so ``acknowledge`` must be low by the time the reset is released. That is two fabric cycles and eight core cycles, about 12 ns or six fabric cycles. The specification asks for 8 fabric cycles and 8 core cycles, and at these clocks the 8 fabric cycles bind and leave about 4 ns in hand.

Verification
------------

A Python reference model computes, from the descriptors and memory contents, the byte stream of each send queue, and the testbench compares the streams against it. The testbench is self-checking, sees only the top's ports and is written from the specification by someone other than the RTL's author. Its memory models return reads after 600 (host) and 150 (device) cycles, interleaving beats of different IDs at random or, in one run, returning each burst whole in the order of the address handshakes. It runs at the built tag count of 40, since the sign-off bench does not override parameters. ``make tag-count`` runs the workload and whole-burst runs at 40, 48 and 64 tags.

The protocol of reads, out-of-order data, credits and per-queue order is model-checked in Murphi at the smallest size at which requests collide (two queues, three tags, two slots in each pool). ``make model`` runs the models outside CI, including the runs that must fail.

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
   * - ``model/txg_messages.m``
     - Ownership of tags and slots, data, per-queue order and freedom from deadlock. A message that a state does not expect is an error. Must fail with a host pool of one slot (deadlock) and with a stray beat still on its way when its tag is given to a new read.
   * - ``model/txg_pipeline.m``
     - The read data path of one partition cycle by cycle, from the spine buffer through the store, the lookup and the bank arbitration as built, against the drain's reads. No half is lost or doubled, and each is written by edge 6. The second write path misses the bound, so ``make model`` keeps this run as one that must fail until the path is shortened.
   * - ``+test=workload``
     - 64-byte aligned 512 B packets, half from each memory, on all 32 queues of all four ports. Prints ``FIGURE beats_per_cycle``, the lowest stream's rate over a 2,500-cycle window that opens 1,200 cycles after the ports open, against the goal of 0.9, and gives the activity for power.
   * - ``+test=whole_burst``
     - The same workload with each burst returned whole, in the order of the address handshakes on its port, the first beat exactly at the memory's latency or straight after the burst before. The rate over a 6,000-cycle window after 3,000 cycles must reach 0.9, or the run fails.
   * - ``+test=segments``
     - Packets of up to four segments at odd addresses and lengths on many queues, including the 15-read packet with both pools at 15.
   * - ``+test=hold``
     - One stream's ``tready`` held low for a long time while the other three keep their rate.
   * - ``+test=core_reset``
     - A core reset of the minimum length in mid-traffic, and an access on each port in the first cycle after it ends.
   * - ``+test=fab_reset``
     - A fabric reset of the minimum length in each cycle of a register write, with traffic running. The write takes effect whole or not at all. A write and a read sampled at each of the first four ``fab_clk`` edges after the release, each after a reset of its own: the two-cycle ERROR with no effect at edges 1 to 3, carried out at edge 4.
   * - ``+test=both_resets``
     - Both resets at their minimum lengths, alone and together, from a random start state.
   * - ``+test=errors``
     - Error responses, malformed descriptors (a queue change inside a packet among them) and stray read data, with their flags and counters.
   * - ``+test=registers``
     - All registers, ``POOL_SIZE`` writes that must be refused (a pool below 15, a sum above 64, a busy port), and a ``FLAGS`` clear in the cycle that sets the flag. Then on every port each queue is enabled against every queue whose number differs from it in one bit, and the reverse, with two packets waiting on each disabled queue, and a disabled queue's list starts at the tag that an emptied queue still names as its last. ``PACKETS`` is read while a packet's ``tlast`` beat waits for ``tready``, and again after it is taken.
   * - ``+test=alignment``
     - Segments at every 64-byte alignment and byte offset, and reads cut at 4 KB boundaries.
   * - ``+test=backlog``
     - Long send queues (every packet of a port on one or two queues), beats returned back to back for one partition, ``IDLE`` read while a port is busy, and stray beats among a port's own reads. Each partition in turn takes the beats of both read ports alone with its stream held, and ``rready`` must not stay low for two cycles in a row.
   * - ``tests/unit/staging``
     - Staging with spine read buffers, a tag table model and a slot model around it, with probes on the bank writes. Checks the data of every write and the edge-6 bound.
   * - ``tests/unit/part``
     - ``txg_part`` alone with a descriptor source, request queues, memories behind a link buffer and a stream sink, in ten cases (smallest pools, link pauses, a slow sink, long latency among them).
   * - ``tests/unit/spine``
     - ``txg_spine`` with behavioural partitions, memories and an AHB-Lite master.
   * - Four-state reset simulation
     - In Icarus, no control output is unknown after reset.
   * - Scan shift simulation
     - A pattern shifts through every chain of the netlist.

The sign-off mutants that no run catches are of three kinds. Some change nothing at the ports: tags and slots are taken and freed together, so the idle term for free tags follows the one for free slots, every use of a tag lookup is qualified by its arrival, a tag's next bank is loaded at its allocation before any lookup can hit, and a tag's read registers are not read in the cycle that loads them. Others move only the cycle in which a half is written and its link credit returned (a stored deadline, the ``now`` counter, the order of two ready halves at one bank), which no port rule fixes, and a malformed descriptor behind a waiting command waits with it, as the interface allows. One term of a stream's age order lets the stream write two halves in one cycle, which loses a half and stops its packet, but only in an arrangement of the host store that random traffic reaches about once a run.

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Limit
     - Plan
     - Result
   * - Rate, interleaved returns
     - at least 0.9 beats a cycle
     - one-beat bursts, round robin (Read buffers and the link)
     - 0.999 (run 23)
   * - Rate, whole-burst returns in issue order
     - at least 0.9 beats a cycle
     - one-beat bursts, round robin (Read buffers and the link)
     - 1.000 (run 23)
   * - Read data written after the R handshake
     - by edge 6
     - 3 (half 0), 4 (half 1) with no waits
     - missed under bank conflicts in the pipeline model and the staging unit bench, open
   * - Partition cells
     - within 1.5 times the locked plan
     - 52,000
     - 39,207
   * - Partition flops
     - 9,600 (eight chains of 1,200)
     -
     - 9,203
   * - Spine cells
     - within 1.5 times the locked plan
     - 28,000
     - 29,139
   * - Partition utilization, macros counted
     -
     - 54%
     - 55.3% placed
   * - Clock insertion
     - 600 ps
     - 550 ps
     - measured in runs
   * - Clock skew
     - 100 ps
     - under 60 ps
     - measured in runs
   * - Partition clock latency against the flat figure
     - within 25 ps
     - 300 ps stated
     - measured in runs
   * - Static IR drop
     - 3% per rail
     - 1% partition, 2% top
     - measured in runs
   * - SLVT cells
     - at most 32%
     -
     - measured in runs
   * - Hold buffers
     - under 10% of cell area
     -
     - measured in runs
