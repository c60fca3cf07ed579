Colorado-TXG design review
==========================

The plan was reviewed against the requirements before design work began, and again after its first fixes, by working concrete cases through it. Each finding below has a failing case. It was fixed at its cause in the plan and the specification, without easing a requirement, unless the row gives the reason for no fix or says that it is still open. Findings R1 to R10 come from the first review and S1 to S5 from the second. Findings D1 to D10 come later, from the Murphi models, the testbench runs and the first placements of the design, and some of them are still open. Findings T1 to T6 come from a review of the change to one-beat bursts (D9), by the same method on the requirements and the changed plan. Where a later fix replaced an earlier one, the row says so. The covering test is a run of the top-level testbench (named by its plusargs), a Murphi model, a directed test or a sign-off check.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 34 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A half that waits at its bank leaves the tag's next-half index stale, so the next half of the read takes its place and the read never completes.
     - serious
     - The tag table advances the next half index when the half is looked up, in the cycle after its capture, and the half's store entry keeps its bank and word until it is written. A separate count of halves written decides completion.
     - ``model/txg_pipeline.m`` (two halves of one tag with a bank wait between them), ``tests/unit/staging``
   * - R2
     - A segment that does not end on a half boundary leaves bytes in the aligner, and when the drain moves to another queue they leave under that queue's ``tid``. Staying on the queue instead can deadlock.
     - serious
     - The drain starts only a closed packet whose reads are all complete and sends it to ``tlast``. Pools of at least 15 slots and reads allocated in descriptor order let each earlier packet drain.
     - ``model/txg_messages.m`` (order, deadlock), ``+test=segments``
   * - R3
     - Three host beats for one partition in consecutive cycles put the last half past edge 6 before any bank wait, and a write queue without back-pressure then drops halves.
     - serious
     - Beats go straight into per-partition spine buffers, ``rready`` comes from a flop, the link runs on credits from the partition's store of six entries for each stream, each half carries its slack, and an urgent write goes ahead of the drain. No half is dropped. Writing every half by edge 6 is still open (D6).
     - ``model/txg_pipeline.m`` (edge 6), ``tests/unit/staging``, ``+test=workload``
   * - R4
     - A memory that returns each 512 B read as one eight-beat burst is drained at half rate by the 256-bit link, which holds each read port near 0.55 beats a cycle.
     - serious
     - The first plan accepted this as a limitation. It is replaced by S4, which issues reads as bursts of at most two beats.
     - ``+test=whole_burst``
   * - R5
     - An unaligned 512 B packet becomes two reads, so 0.9 beats a cycle needs about 45 tags and 40 tags hold the rate near 0.81.
     - serious
     - The rate workload uses 64-byte aligned 512 B segments, each packet from one memory, and with the cut of S3 each is one read. Little's law then gives about 24 busy tags.
     - ``+test=workload`` at the built count of 40 tags. The rate at 48 and 64 tags is not measured.
   * - R6
     - One stream held off by ``tready`` fills its descriptor queue, drops ``desc_ready`` and starves the other three ports.
     - serious
     - Descriptors flow on credits, two for each port, returned on ``desc_credit``. A descriptor sent without a credit is dropped and sets ``DESC_OVERFLOW``.
     - ``+test=hold``
   * - R7
     - The descriptor source, which shares ``core_rst_n``, sends in the first cycle after reset while the spine's queue is still in reset with ``desc_ready`` high, and the descriptor is lost.
     - serious
     - Each ready comes from a flop cleared by the reset of the logic that stores the transfer, and the specification gives the cycles before it rises.
     - ``+test=core_reset`` (access in the first cycle after reset), four-state reset simulation
   * - R8
     - The spine's buffers, port registers and descriptor queues alone are 8,000 to 10,000 flops, which puts it near 18,000 to 22,000 cells against 14,000 planned.
     - serious
     - No change to the design, and nothing is padded or cut. The spine synthesizes to 29,139 cells with 11,448 flops, 4,225 of them in each read router, against 28,000 in the locked plan.
     - Synthesis of ``txg_top`` (Colorado-TXG plan, Levels and units)
   * - R9
     - Without M6 power in the reserved bands over the SRAM rows, half of each SRAM's current climbs about 42 um of M5, a drop of 35 to 67 mV against the partition's 7 mV.
     - serious
     - The partition's M6 straps and supply pins continue through the bands and count in the reserved third.
     - Sign-off ir at ``txg_part``, floorplan check script
   * - R10
     - With ``desc_ready`` decoded from the descriptor's port field in the same cycle, the path from ``desc_data`` to ``desc_ready`` has 63 ps after both port budgets.
     - serious
     - Descriptors are registered at the port, and ``desc_ready`` comes from a flop and stays high outside reset because credits keep the queues from overflowing.
     - Signoff timing and the early run at ``txg_top``
   * - S1
     - First segments of twenty two-segment packets on twenty queues take all 40 host slots, so no packet completes, the drain never starts and the port hangs.
     - serious
     - A packet's segments are consecutive among its port's descriptors. A descriptor of another queue while a packet is open is malformed, closes the open packet with ``tuser`` high and is counted in ``BAD_DESCRIPTORS``.
     - ``+test=errors`` (a queue change inside a packet), ``model/txg_messages.m`` (deadlock)
   * - S2
     - A 4,096 B packet of four host segments, each starting at the last byte of a 4 KB page, needs 15 reads, so a host pool of 12 to 14 slots hangs the port.
     - serious
     - The smallest pool is 15 slots in the specification, the register check and the reference model.
     - ``+test=registers`` (14 refused, 15 taken), ``+test=segments`` (the 15-read packet with both pools at 15)
   * - S3
     - Cutting reads at 512-byte address boundaries makes seven of the eight 64-byte alignments of a 512 B segment two reads, which needs about 47 tags and holds 40 tags near 0.77 beats a cycle.
     - serious
     - Reads are cut after eight beats counted from where the read starts, and at 4 KB boundaries.
     - ``+test=alignment``, ``+test=workload`` at 40 tags
   * - S4
     - A memory that returns bursts whole, as AXI4 allows, holds up ``rready`` for all partitions while one partition's eight beats drain, about 8 beats in 13 cycles.
     - serious
     - Each read goes out as bursts of at most two beats with its read's ID, arbitrated round robin for each burst, and the 0.9 goal is measured with whole-burst returns too. The registered ``rready`` still costs rate with whole-burst returns, 0.779 beats a cycle in run 4. This is open under D6.
     - ``+test=whole_burst``
   * - S5
     - A fabric reset during a register write clears the held address and data while the core side may still sample them, so it writes a wrong value, and an asynchronous assertion into synchronous reset logic clears flops on different edges.
     - serious
     - The held address, write data and direction have no reset, the synchronized reset is registered once more so that it asserts on the clock, and each reset has a minimum length that lets the handshake return to idle.
     - ``+test=fab_reset`` (reset in each cycle of a write), ``+test=both_resets``, four-state reset simulation
   * - D1
     - In the pipeline model of the first write path, a host beat and a device beat handshaken at the same edge both send their first half to bank 0 while the drain reads bank 0 in every cycle. With a write urgent only in its last cycle, both become urgent in the same cycle and one is written at edge 8.
     - serious
     - The first write path made a write urgent at three cycles left, which the model passed. That path was then replaced (D4), and the second one sets its own urgency, two cycles left for a stored half and a slack of 3 or less for a half in its lookup cycle.
     - ``model/txg_pipeline.m``, run 2
   * - D2
     - A stray beat can meet a tag that has been given to a read whose address is not yet sent, and is then taken as that read's data.
     - moderate
     - Settled in the specification. A tag is outstanding from the moment it is given, before the address handshake, and a beat with the ID of a read whose address has not been sent breaks the AXI protocol (Colorado-TXG interface, Read ports).
     - ``model/txg_messages.m`` (run that must fail with a stray beat in flight)
   * - D3
     - If the count of eight beats ran on across a 4 KB cut, a segment starting at 0x0FFF would be cut at 0x1000 and again at 0x11C0, and the largest packet would need 16 reads, so a 15-slot pool would deadlock.
     - serious
     - Settled in the specification. Each read starts at the beat after the previous read's last and also ends at each 4 KB boundary, so the count restarts with each read (Colorado-TXG interface, Read ports).
     - ``model/txg_messages.m``, ``+test=alignment``, ``+test=segments``
   * - D4
     - The first partition RTL had 12,272 flops, which needs chains of 1,601 against the limit of 1,200 for eight chains. Placed at SS it missed timing by 165 ps on the path from the input FIFO's read pointer through the tag lookup, bank arbitration and 256-bit write select to the SRAM's ``wd_in``.
     - serious
     - The input FIFOs and per-bank write queues (6,520 flops) are replaced by one store of six entries for each stream, written straight from the link. The lookup is done in the cycle after capture, and the per-bank grants are registered and drive the SRAM pins in the next cycle. ``NUM_TAGS`` is 40, because the tag table costs about 70 flops a tag. The partition now has 9,203 flops. The placed timing of the second write path is not yet recorded.
     - Run 1, partition synthesis and placement at SS, floorplan check of the chains
   * - D5
     - With ``rready`` set only when every buffer has room after this cycle's send, a beat for the same partition as the beat before costs the port a cycle, which held the rate near 0.8 (0.856 interleaved and 0.756 whole-burst in run 4).
     - serious
     - Fixed. The read buffer also counts next cycle's send, which is certain whenever it holds a half and a credit. The remaining shortfall belongs to D6.
     - ``+test=workload``, ``+test=whole_burst``, run 4
   * - D6
     - The second write path misses edge 6. The pipeline model finds a half written late in a six-cycle trace, in which the drain holds bank 0 while both streams queue halves for it and two urgent halves with one deadline meet there. The staging unit bench writes halves late under bank conflicts, between 4 and about 1,500 halves in 20,000-cycle runs. Held to edge 6, the read buffer takes a beat only with at most two halves ahead, and the rate is 0.878 interleaved and 0.779 whole-burst against 0.9 (run 4).
     - serious
     - Open for edge 6. It needs a shorter write path, for example the next half's tag sent on the link a cycle ahead so that the lookup is done before capture, or two writes a cycle for each stream. A write by edge 7 reached 0.933 but was not kept, because the pools are sized on edge 6. The rate is met by one-beat bursts (D9).
     - ``model/txg_pipeline.m`` (``make model`` keeps it as a run that must fail), ``tests/unit/staging``, ``+test=workload``, ``+test=whole_burst``
   * - D7
     - Placed at SS with ideal clocks, the top misses timing on the read ports. Each port's ``rid`` and ``rvalid`` drive the registered ``rready`` and the buffers and request queues of the partitions whose links sit mid-die, 250 to 300 um away. The worst path, ``host_rid[7]`` to the host router's ``rready``, is 433 ps short.
     - serious
     - Open. Placement regions that keep each read port's logic at its own end of the spine are being tried. The latest trial reached -11.7 ps after global placement, but detailed placement did not complete, so there is no placed result yet.
     - Placement of ``txg_top`` at SS, signoff timing
   * - D8
     - An AHB-Lite transfer whose address phase is sampled at one of the first three ``fab_clk`` edges after ``fab_rst_n`` rises, while the slave is still held by the reset synchronizer, ends with a zero-wait OKAY and has no effect, so the master takes a lost write for a done one.
     - serious
     - The slave answers a transfer started while it is in reset with the two-cycle ERROR, and the interface gives the window (Colorado-TXG interface, Reset behaviour).
     - ``+test=fab_reset``, ``+test=both_resets``, ``tests/unit/spine``
   * - D9
     - A memory that returns each burst whole in the order of the address handshakes gives 0.642 beats a cycle with bursts of two beats: every burst puts two beats of one partition in a row, and what one partition alone had queued returns as a run, which its half-beat link cannot take. The second beat's halves also arrive urgent and take the banks from the drain.
     - serious
     - Every beat is a burst of its own, round robin over the partitions (Colorado-TXG plan, Read buffers and the link): 1.000 beats a cycle on that memory and 0.999 on the interleaving one, at 40, 48 and 64 tags (run 23).
     - ``+test=whole_burst`` (returns in issue order, fails below 0.9), ``+test=workload``, ``make tag-count``
   * - D10
     - ``PACKETS`` counts a packet when staging takes the drain's read of its last half, up to the whole output pipeline before its ``tlast`` beat is taken, so it reads 1 while ``tlast`` waits for ``tready``.
     - moderate
     - The count comes from a flop on the ``tlast`` handshake at the stream output.
     - ``+test=registers``
   * - T1
     - With one burst for each beat, a read port needs an AR accepted in 90% of cycles at the goal rate. A host slave that holds ``arready`` low one cycle in eight caps every stream at 0.875, and a slave that takes an AR every other cycle at 0.5. Two-beat bursts needed 45%.
     - serious
     - No change to the design. Longer bursts need the shorter write path of D6 to keep the rate. The interface and the integration notes state the AR acceptance that the goal rate needs.
     - Not covered. The rate runs accept an AR in every cycle, and ``+test=segments`` holds ``arready`` low in 10% of cycles without measuring the rate.
   * - T2
     - By Little's law the host port has 540 bursts outstanding at the goal rate and the device port 135, twice as many as with two-beat bursts. Two blocks behind one PCIe requester with 768 tags would hold the host rate near 0.64.
     - serious
     - No change to the design, for the reason of T1. The integration notes give the outstanding bursts for each port and block.
     - Not covered. The testbench's memories take any number of outstanding bursts.
   * - T3
     - The plan said that the arbiter interleaves the partitions for every memory that AXI4 allows. A memory that releases its ready bursts in groups sorted by ID returns runs of four beats of one partition, and the port then takes 16 beats in 24 cycles.
     - moderate
     - The plan now claims the rate for the orders that it covers, and the interface states the order that keeps ``rready`` high (the partitions' beats in turn, at most two beats of one partition in a row). The half-beat link of each partition is the cause, as in D6.
     - ``+test=workload``, ``+test=whole_burst``. Grouped returns are not run.
   * - T4
     - With only one partition reading, its bursts go out back to back, and a memory that returns them in issue order gives its link a run of beats. Run 23's trial of this case measured 0.944 beats a cycle for the lone port, with ``rready`` low in 14% of cycles.
     - moderate
     - The rate holds, so no change is kept. Holding each partition to one burst in two cycles took the lone port to 0.999, but a lone partition's host and device halves then met at its banks in the same cycles, its link credits ran out and ``rready`` stayed low for two cycles, which ``+test=backlog`` then failed on each of six seeds.
     - Run 23's trial, outside the bench
   * - T5
     - The table of a read's life left out the wait of a held read in the spine queue behind the partition's previous read, about 35 cycles with eight beats each, which takes one or two more tags for each memory.
     - minor
     - The table gains the wait, and the spare tags and the pools' margin are computed again (Colorado-TXG plan, Tags and pools).
     - ``make tag-count``
   * - T6
     - A core reset in mid-traffic clears the arbiter while about 540 host bursts are outstanding. If the memories went on returning them, a stale beat with a tag that was given out again would be taken as the new read's data.
     - serious
     - No change. The memories and the other peers of the read, descriptor and stream ports share ``core_rst_n`` (Colorado-TXG interface, Clocks and resets), so no burst from before the reset returns after it.
     - ``+test=core_reset``, ``+test=both_resets``
