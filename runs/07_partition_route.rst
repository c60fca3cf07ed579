Run 7: partition channels, gate clock balance and routing
==========================================================

The partition was rebuilt from its floorplan (``make part-route``, then ``make part-final part-views``) with two changes that the figures of run 6 called for.

West channel
------------

Run 6's global route overflowed over bank 0 in the north and south bands. The overflow report names the nets: staging entry clocks and write data that cross the SRAM westwards where it owns M2 to M4 and the top owns M6, in gcells of capacity 0::

   Horizontal congestion | srcs: net:clknet_2_1_0_u_staging.g_stream\[1\].u_input.g_entry\[0\].entry_clock | comment: capacity:0 usage:1 overflow:1 | bbox = (23.3700, 34.7700) - (23.9400, 35.3400)

Bank 0's channel carries all 268 pins of a read link that face an SRAM row, which must reach the middle band, besides the bank's own 270 pins. With four channels of 14.7 um that channel had no room, and the router crossed the SRAM instead. Banks 1 to 3 now have channels of 10.8 um (at least 10 um, as the floorplan check asks), and bank 0 takes the rest, 26.4 um. The die, the pins and the bands are unchanged.

.. list-table::
   :header-rows: 1

   * - Global route
     - M3
     - M4
     - M5
     - M6
     - Overflow
     - Average use
   * - run 6, channels of 14.7 um
     - 8
     - 116
     - 266
     - 17
     - 407
     - 31.1%
   * - run 7, bank 0 at 26.4 um, banks 1 to 3 at 10.8 um
     - 0
     - 0
     - 0
     - 0
     - 0
     - 27.8%

Clock tree
----------

Run 6 hung each SRAM on the nearest leaf that reaches the clock pin through buffers alone, but the walk up the tree stopped at the builder's ``delaybuf`` cells, so only the gates' macro tree qualified: the SRAMs sat on two leaves up to 146 um away, with 340 ps of wire on the farthest. Now only register-tree leaves count, and an SRAM more than 30 um from its leaf's buffer gets a ``BUFx8`` of its own beside its clock pin, driven from the net above that leaf.

The builder clocks the 64 gates well ahead of the ungated registers and balances the gated registers only roughly. After the tree, the flow reads the mean clock arrival of the ungated registers and of each gate's registers, and puts a chain of ``BUFx4`` cells (30 ps each) ahead of each gate's clock pin to bring its registers to that mean; 21 buffers went in ahead of the 64 gates. The same delay gives each gate's enable the time back, which the staging entry gates, enabled from a link's valid, were short of.

Clock arrival at SS with placement parasitics (``build/part/reports/cts_arrivals.txt``), in ps:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Run 6
     - Run 7
   * - ungated registers (2,599)
     - 321 to 455 (all registers)
     - 313 to 384
   * - gated registers (6,604)
     -
     - 324 to 372
   * - SRAM clock pins (8)
     - 196 to 340
     - 378 to 421

The registers now lie within 71 ps, but the SRAMs, the far ones through their own buffer, come up to 37 ps after the latest register, so the spread over all sinks is 109 ps against the 100 ps limit. The partition's insertion delay is about 310 to 420 ps from its pin, against 250 ps in the plan's latency budget, so the top's tree can take only about 180 ps to the partition pins within the 600 ps limit.

After the tree, at SS with placement parasitics: setup +13.1 ps, hold +6.9 ps, 3,997 hold buffers (run 6: +10.5, +3.2 and 5,391).

Global route and repair, at SS on the global routes: before repair -146.6 ps setup and -50.4 ps hold; after repair (222 slew buffers, 50 resized cells, 4 hold buffers) and the incremental reroute, setup -16.9 ps (TNS -31.2 ps) and hold +7.1 ps. The worst paths run from the write selects of the staging stores to the far banks' write data, through buffers of 150 ps on the long wires.

Detailed route
--------------

Detailed routing (8 threads, ``flow/part/detail_route.tcl``) took 4,781 s with 21.7 GB of memory. Markers after each pass: 18,067, 2,832, 2,043, 74, 7, then 1 for the remaining passes, which stayed::

   violation type: Metal Spacing
        srcs: inst:u_staging.u_bank1_high.u_macro net:net5113
        bbox = (55.2830, 82.1160) - (55.2960, 82.1340) on Layer M2

The first run of the stage stopped at once: this OpenROAD takes the routing layers from ``set_routing_layers`` only (``DRT-0509 -bottom_routing_layer is deprecated``). Filler placement then stopped with ``DPL-0050 No fillers found for RVTN`` until filler cells of all three threshold flavors were given.

Whole sign-off run
------------------

``signoff run signoff/txg_part.toml -j 6`` on the final database, GDS and netlist (before the timing ECO stage existed) took 21 minutes and ended::

   SIGNOFF FAIL txg_part (not signed off): 8 passed; failed: mutants, gatesim, equiv, rtl, crossings, placement, macros, grid, antenna, power, ir, drc, lvs, corners, parasitics, rebuilt; open: structure, routing, slack, clocks, electrical, record

Of the failed checks, all but the record failed only on their own pending rows, with nothing left under them; those rows are removed. What failed on the design:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
   * - slack
     - setup, func, SS
     - -40.1 ps, 4 of 19,574 endpoints, ``write_select[2]`` to ``u_bank3_low`` ``wd_in[101]``
   * - slack
     - hold, both modes, TT and FF
     - -18.5 ps (60 endpoints) and -37.1 ps (676), staging store to ``u_bank0_low`` write data; +5.7 ps at SS
   * - clocks
     - slew, TT
     - 94 ps against 60 on 149 clock pins, leaves of the tag table's read clocks (a ``BUFx12`` to 17 registers)
   * - clocks
     - port skew, func, SS, TT and FF
     - 95 ps against 47 ps; 21 of 4,989 port registers, staging entries behind one gate at 411 ps against a mean of 317 ps
   * - electrical
     - slew, SS
     - 33 pins over 320 ps, the worst 372 ps
   * - routing
     - M2 spacing
     - the marker above
   * - structure
     - unread inputs
     - ``desc_data[78]`` and ``desc_data[79]``, the descriptor's port field, which the spine uses to pick the partition; now listed under ``[[allow]]``

Figures of the run: utilization 57.9%, 47,748 placed cells, 9,203 registers, clock latency 317 ps mean at SS, clock skew 129 ps, power 70.1 mW (52.2 mW in the SRAMs), IR drop 0.43% (3.0 mV) from the M6 pins, 487,175 um of signal wire, DRC 0 violations.

Timing ECO
----------

The flow before the ECO repaired hold at SS alone, where hold is easiest, so TT and FF missed. ``flow/part/eco.tcl`` loads SS and FF together with the routed database and its parasitics (``flow/part/extract.tcl`` writes them in a session of its own, since extraction drops the router's patches), and repairs slew, setup at SS and hold at both corners. Its reading before the edits equals sign-off's: setup -40.10 ps, hold -37.14 ps. It found 4,131 hold endpoints and inserted 3,978 hold buffers (+1.9% area), resized 24 cells for setup (+14.4 ps with 10 ps of margin) and buffered 14 slew nets; 13,417 nets lost their wires for routing again.

The ECO's detailed route then stopped after about 50 minutes::

   [ERROR DRT-1231] Pin u_staging.u_aligner.u_output.tx_tdata\[208\]$_DFFE_PP_/SI does not have access point

That pin's net was not among those the ECO touched. The ECO writes no database, and the final stage still starts from the detailed route, so the sign-off figures above stand for the partition as built. The next round destroys the wires of such nets too and routes again.
