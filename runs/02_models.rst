Run 2: Murphi models of the messages and the read data pipeline
==============================================================

Both models were run by ``make model`` with rumur on four threads, at two queues, three tags and two slots.

.. list-table::
   :header-rows: 1

   * - Model and setting
     - Result
     - States
     - Time
   * - messages, main size
     - pass
     - 10,916,327
     - 134 to 138 s
   * - messages, one queue disabled then enabled again
     - pass
     - 9,420,132
     - 130 s
   * - messages, host pool of one slot (must fail)
     - deadlock found
     - about 9,000
     - 0 s
   * - pipeline, writes urgent at one cycle left
     - late half found
     - 0.2 to 0.7 million
     - 5 to 23 s
   * - pipeline, urgent at two cycles left
     - late half found
     - 0.6 to 1.4 million
     - 28 to 86 s
   * - pipeline, urgent at three cycles left
     - pass
     - 309,295
     - 79 s

The pipeline model of the first write path found that the plan's rule, a write urgent only in its last cycle, misses the edge-6 bound. Its shortest trace has one host beat and one device beat handshaken at the same edge, both with their first half for bank 0, while the drain reads bank 0 in every cycle. Both halves become urgent in the same cycle and one is written at edge 8. Deeper write queues did not help. Urgent at three cycles left, with two-entry queues, held.

The message model found that a stray beat can meet a tag that is given but whose address has not yet been sent, and is then taken as that read's data. The interface now says that a tag is outstanding from the moment it is given, and that such a beat breaks the AXI protocol. It also showed that the read cutting rule must restart its count of eight beats at each 4 KB boundary, or the largest packet needs 16 reads and a 15-slot pool deadlocks. The interface states the restart.

The write path was rebuilt afterwards (run 1 gives the reasons), so the pipeline model describes a pipeline that the RTL no longer has. Bringing it to the second write path is open.
