Run 23: port defects, one-beat bursts and the rebuild
======================================================

Three defects were found at the ports of ``txg_top`` by new testbench cases, each legal input by AHB-Lite, AXI4 or the interface. Each case went into the top-level testbench first and was seen to fail on the RTL of run 22, then the RTL was mended. The mends change both levels, so the design is laid out again from synthesis.

AHB-Lite transfers right after a fabric reset
---------------------------------------------

``reset_sync`` releases the fabric reset at the third ``fab_clk`` edge after ``fab_rst_n`` rises. Until then ``ahb_slave`` sat in synchronous reset with ``hreadyout`` high and OKAY, so a transfer sampled at edge 1, 2 or 3 got a zero-wait OKAY and was dropped. The ``fab_reset`` run had hidden it: the bench's master skipped the check that a transfer was taken when it started within eight edges of the release. With that exemption gone, on run 22's RTL::

    ERROR cycle 118 (111300): AHB write 0x100 sampled at fab edge 1 after the fabric reset release ended OKAY after 0 wait cycles, expected the two-cycle ERROR
    write of QUEUE_ENABLE[0] sampled at fab edge 1 after the release: OKAY after 0 wait cycles, QUEUE_ENABLE[0] then 0xffffffff
    ERROR cycle 190 (179300): AHB read 0x100 sampled at fab edge 1 after the fabric reset release ended OKAY after 0 wait cycles, expected the two-cycle ERROR

The slave now takes a transfer started while it is in reset into its two-cycle ERROR. A flop in reset cannot know whether the pin is still low, so this also answers a transfer that a master starts while ``fab_rst_n`` is low. A master reset by the same pin drives IDLE then, and the interface says so. The window runs from the second edge after the pin falls, because the synchronizer's last register takes one edge to assert, so a transfer sampled at the first edge is one in progress when the reset starts. The bench's first reading of the window started at the first edge, and it failed ``fab_reset`` and ``both_resets`` on that transfer until the interface stated the second.

Stream rate with a memory that returns bursts in issue order
--------------------------------------------------------------

The bench's whole-burst memory now returns each burst whole in the order of its port's address handshakes, the first beat exactly at the latency or straight after the burst before. On run 22's RTL its run measured::

    host: rready low with rvalid high in 0.329 of the window's cycles; device: 0.350
    FIGURE whole_burst_beats_per_cycle 0.642
    ERROR cycle 9079 (8552889): whole_burst_beats_per_cycle 0.642 is below the required 0.900

Traced at the host port, the loss had two causes. The arbiter issued two-beat bursts, and it issued whatever one partition alone had queued as soon as it came, so the port saw runs of 8 to 15 beats of one partition, which its link takes at half a beat a cycle. A trial arbiter that held back a partition's next burst until a model of the return order gave its buffer room cut the runs to pairs and reached 0.900, but no further: the drain then had a read in every cycle and lost 531 of 6,000 to urgent writes at its bank, because the second beat of every burst arrives with slack 3 and 2. With one beat a burst, round robin, both went away:

.. list-table::
   :header-rows: 1

   * - Run (40 tags)
     - Run 22's RTL
     - One-beat bursts
   * - ``+test=whole_burst``, returns in issue order
     - 0.642, fail
     - 1.000
   * - ``+test=workload``, IDs interleaved
     - 0.855
     - 0.999
   * - ``make tag-count``, workload at 40, 48 and 64 tags
     - 0.855, 0.883, 0.840
     - 0.999, 0.999, 0.999
   * - ``make tag-count``, whole burst at 40, 48 and 64 tags
     - 0.642, 0.643, 0.603
     - 1.000, 1.000, 1.000
   * - ``make read-path``, halves later than edge 6
     - 167 per 1000, worst edge 13
     - 159 per 1000, worst edge 12

``rready`` was then low in 6 cycles of the workload run and 11 of the whole-burst run at the host port, and the drain was refused no read in the window. The edge-6 bound was not eased and is still missed under bank conflicts. The change was reviewed on the requirements and the plan alone (Colorado-TXG design review, T1 to T6). Its costs are an AR accepted in 90% of cycles and about 540 host bursts outstanding per block at the goal rate, which the interface and the integration notes now state. One suggestion, one burst per partition in two cycles, was tried: a lone busy port with an in-order memory went from 0.944 to 0.999, but ``+test=backlog`` then failed on all six seeds tried, with ``rready`` low two cycles in a row for a lone partition whose link credits ran out, so it was not kept.

PACKETS before tlast
--------------------

``drain`` pulsed the packet event when staging took the read of a packet's last half, up to the whole output pipeline ahead of the stream. With port 2's ``tready`` held low, on run 22's RTL::

    PACKETS[2] with the tlast beat waiting for tready: 1
    ERROR cycle 1432 (1349300): PACKETS[2] reads 1 while its tlast beat waits for tready, expected 0

The event now comes from a flop on the ``tlast`` handshake in ``txg_part``, and ``PACKETS`` takes the packet at the second edge after it.

Other changes
-------------

The spine unit bench had kept the read buffer's rule from before run 4 (room only with at most two halves after this cycle's send) and failed on every seed, outside CI. It now counts next cycle's send, expects one-beat bursts and the ERROR of a transfer started during a fabric reset, and passes on its three seeds. The clock report counted as hold buffers only cells named by ``repair_timing`` (``holdN``), which left out the ECO's hold repair cells (``hold_fix_R_N``, ``HB2xp67``); run 18's partition had 7,408 of them. The rule now counts either name or a hold buffer master, and ``make clock-report-hold-rule`` fails a rule of ``holdN`` alone on the four cases that it misses.

Layout
------

The partition was built again from synthesis with ``make part-final part-views``, from an empty build folder, at the thread counts that the scripts set.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 63 s
     - 39,700 cells (run 7: 39,910)
   * - floorplan, grid, scan flops, placement, chains, repair
     - 10 s, 43 s, 6 s, 274 s, 5 s, 27 s
     -
   * - tree
     - 68 s
     -
   * - global route and repair
     - 154 s
     - no overflow (27.1% of the resource, 570,721 um); setup -17.42 ps and hold -12.99 ps before repair, +21.17 ps and +14.37 ps after
   * - detailed route
     - 4,302 s on 8 threads
     - no marker
   * - first ECO round, on the detailed route's parasitics
     - 534 s, its route 3,519 s on 12 threads
     - setup -2.44 ps and hold -46.37 ps before it; 35 clock leaves split, 9,044 cells new or changed, 8,936 of them hold cells in six rounds (run 18: 6,689); route with no marker
   * - second ECO round, on the first round's parasitics
     - 117 s, its route stopped after about 6,150 s on 12 threads
     - setup -68.62 ps and hold -26.56 ps before it (run 18: -6.20 ps and -16.08 ps), +11.83 ps after sizing in the session; 621 hold cells, 643 cells new or changed. The route began at 26,345 markers and came down slowly, 1,044 after eight iterations, 244 after fourteen and 209 after seventeen, so it was stopped (run 18's second route ended with none in 2,857 s). Its placed database (``eco2_placed.odb``) is kept.

The first round needed a third more hold cells than run 18's, and the second round started from a setup miss ten times larger. Where the second route's last markers lie, and why the route did not converge, is not traced here: the router writes its marker report only at its end. The hold cells' share of the cell area is for the clock report to measure once the top is built.

Not run here
------------

The partition's second ECO route did not finish, so its final stage, views and sign-off are still to run, and so are the top's layout, its sign-off, flat timing, the clock report (with the hold buffer share) and the scan shift simulations.
