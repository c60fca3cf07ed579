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
