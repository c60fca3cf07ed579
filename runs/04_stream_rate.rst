Run 4: stream rate against the edge-6 bound
============================================

The workload run of the top-level bench sends 64-byte aligned 512 B packets, half from each memory, on all 32 queues of all four ports, with beats of different IDs interleaved at random. It measures the lowest of the four streams over a 2,500-cycle window that opens 1,200 cycles after the ports open.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``beats_per_cycle``
     - ``whole_burst_beats_per_cycle``
   * - first write path, ``rready`` counting only this cycle's send
     - 0.856
     - 0.756
   * - second write path, ``rready`` counting next cycle's send
     - 0.878
     - 0.779
   * - second write path, written by edge 7 (not kept)
     - 0.933
     - 0.806

An instrumented copy of the bench showed where the cycles go. Both memories always had a beat ready, and every stream sent exactly the beats that its memories delivered, so the read ports set the rate. ``rready`` was low in 273 cycles of the host port's window and 280 of the device port's, spread evenly over the four partitions' spine buffers. Link credits, slots and request credits never stalled anything, and staging refused the drain only on bank conflicts.

The cause is the spine buffer's rule for taking a beat. A half is written to its bank two edges after the partition captures it, so for the bound of edge 6 a beat can be taken only with at most two halves ahead of it in its partition's buffer. The bench sends about 30% of beats to the same partition as the beat before, and each of those costs a cycle of ``rready``. Allowing a third half ahead (the write by edge 7) raised the rate to 0.933, but the plan fixes edge 6 because the pools are sized on it, so that change was not kept.

The staging unit bench also shows halves written after edge 6 under bank conflicts, between 4 and about 1,500 halves in 20,000-cycle runs. A stream writes at most one half a cycle, so a half that loses its bank once keeps its stream a cycle behind until the link pauses.

Both misses stay open. Meeting the rate and the bound together needs a shorter write path, for example the tag of the next half sent on the link a cycle ahead so that the lookup is done before capture, or two writes a cycle for each stream. Either is an architecture change that needs its own review.

The read-path test (``make read-path``) then measured the bound on the real spine router and partitions, with every half's SRAM write matched to its R handshake: 167 of every 1000 halves were written after edge 6, and the worst at edge 13 (seed 1; seeds 2 and 3 gave 171 and 164). Most halves reach the partition's store four edges after the handshake, so even the earliest write, two edges after capture, only just makes edge 6.

A rewrite of the bank arbiter was tried, in which a stream that loses its first bank writes its second and an urgent arrival gives way to the other stream's stored urgent half. It cut the worst case from 13 edges to 9 on six seeds, but the late halves only from 165 to 159 per 1000 on average, and it took about 50 ps of the arbiter path's slack. A probe showed that a stream wasted a free bank in only about 1% of its busy cycles, so the limit is one write a cycle for each stream, not the choice of half. The rewrite was not kept.
