Run 22: the long clock wire ahead of the late leaves under the tree's rule
==========================================================================

Run 21 left the top's whole sign-off open on the port registers' skew: 49.4 / 52.2 / 55.5 ps at SS / TT / FF against 47.1, on the registers of eleven leaf buffers (``clkbuf_leaf_87`` to ``_101_core_clk_regs``) that hang behind the third round's ``late_leaves_drive``, which ``wire22067`` drives at the end of a 133 um M5 wire from ``wire22068`` (net ``net22056``). This run adds a fifth ECO round for that wire and takes the top from run 21's flavour swaps (``vt_swap4``) through that round, its route and its flavour swaps (``vt_swap5``) to the final stage, the whole sign-off, flat timing, the clock report and the scan shift. Every stage ran from make on the build folder that run 21 left, at the thread counts that the scripts set.

What run 21's extraction showed
-------------------------------

The extraction of run 21's flavour swaps (``build/top/extract/eco4_route.spef``, read as text) gives ``net22056`` 32.6 fF, of which 25.5 fF couple to other nets: 9.0 fF to ``net17946`` (to ``u_part1/host_rd_data[76]``), 8.0 fF to ``net18012`` (``host_rd_data[109]``), 5.4 fF to ``net20525`` (``cfg_queue_enable[1]``) and 2.2 fF to ``net21249``, all on the node at the south end of its 2,460 ohm M5 run. Long data wires ran beside it on both neighbouring tracks, which is why its delay moved by 10 ps between the third and the fourth round's routes on the same guides. The tree stage gave its own nets a rule of double spacing (204 rules ``CTS_NDR_*``, on 418 of 2,778 clock nets); ``net22056``, made by the resizer after the tree, never had one. The same extraction, for the clock nets over 60 um:

.. list-table::
   :header-rows: 1

   * - Net
     - Rule
     - Ground / coupling capacitance (fF)
     - Coupled share
   * - ``net22052``, ``net22051``, ``clknet_0_core_clk``
     - ``CTS_NDR_0``
     - 10.0 / 4.8, 6.5 / 3.0, 4.7 / 2.3
     - 31 to 33%
   * - ``delaynet_14`` to ``_16_core_clk``
     - ``CTS_NDR_0``
     - 6.6 / 2.3, 5.6 / 0.1, 4.6 / 1.3
     - 2 to 26%
   * - ``net22056`` (``wire22068`` to ``wire22067``)
     - none
     - 7.1 / 25.5
     - 78%
   * - ``net22053``, ``net22054``, ``net22057``, ``net22058``, ``net23140``
     - none
     - 3.2 / 11.2, 7.3 / 11.1, 10.0 / 13.3, 4.3 / 11.7, 8.6 / 8.4
     - 49 to 78%

Trials outside the repository read ``vt_swap4`` in the ECO's OpenROAD session with copies of that extraction in which only ``net22056``'s coupling was scaled:

.. list-table::
   :header-rows: 1

   * - Coupling of ``net22056``
     - ``wire22067/A`` (SS)
     - ``clkbuf_leaf_87/Y``
     - Latest port register after the mean
     - Setup at SS, hold at FF
   * - as extracted
     - 449.4 ps, slew 214.9 ps
     - 567.7 ps
     - +49.9 ps (``burst[1]``), 46 over 40 ps
     - +0.48, +5.25 ps
   * - half
     - 420.2 ps, slew 126.9 ps
     - 533.9 ps
     - +16.8 ps (a descriptor router queue's ``credit``), none over 35 ps
     - -4.45, -1.32 ps
   * - a third
     - 410.5 ps, slew 97.7 ps
     - 522.0 ps
     - +16.8 ps, none over 35 ps
     - -15.50, -8.84 ps

The rule takes 34 to 46 ps off the eleven leaves, and more than the skew needs: the paths into and out of their registers then miss setup and hold, which the round must repair for the earlier clock. Reading a second SPEF that holds only this net drops every other net's parasitics in this OpenSTA (the port registers' mean fell from 524.8 to 356.9 ps in that trial), so the round reads a whole copy of the extraction.

Changes
-------

``flow/top/eco.tcl``, from the fifth round on:

- A clock net without a non-default rule, whose pins span more than 100 um and whose latest load sees more than 150 ps of slew at SS, takes the tree stage's rule (``CTS_NDR_0``, double spacing) once the round's global route stands, so that the detailed route keeps the next track on each side free (a clock net that the round routes again loses its rule earlier in the script, as before).
- Ahead of the repairs, and ahead of the constraints, which take their port budgets from the clock arrivals, the session reads a copy of the round's extraction in which each such net's coupling is cut to half its ground capacitance at most (``ruled_model.spef`` in the round's folder). Half is the largest share that the ruled nets in the table show (0.02 to 0.49 fF for each fF of ground), so the model gives the wire the least gain that the rule has shown there; a larger gain would bring the leaves a few ps earlier than the repairs assumed. The setup, hold and port-register steps then see the earlier leaves.
- The slews are read before the constraints are read; the pick in ``long_clock_nets.txt`` agrees with the trials' 214.9 ps read with them.
- After the round ran, the copy's writer was rewritten to read each net's lines once (two loops of the same shape); its output on ``vt_swap4``'s extraction is byte for byte the one that the round read (``cmp``), and a net that the extraction lacks stops it with an error.

``mk/top.mk``: the fifth round (``eco5``, from ``vt_swap4``), its route (``eco5_route``), the flavour swaps on it (``vt_swap5``), and the final stage from ``vt_swap5``.

Fifth round, swaps and final
----------------------------

The round (``eco5``, 207 s, 3.7 GB) picked one net (``long_clock_nets.txt``): ``net22056``, pins over 152.0 um, 214.9 ps of slew at SS at ``wire22067/A``, read with 0.14 of its coupling (7.14 fF ground, 25.48 fF coupling). The nine other clock nets over 100 um without a rule stay as they are, the worst at 144.7 ps (``clknet_2_0__leaf_core_clk``). Its timing in this session (``eco_timing.txt``), with the copy of the extraction:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (worst, total)
     - Hold at SS
     - Hold at FF (worst, total)
   * - before the ECO
     - -28.7 ps, -272.0 ps
     - +3.4 ps
     - -17.8 ps, -62.0 ps
   * - after the hold buffers taken off setup misses (14 in four passes)
     - -15.2 ps, -48.8 ps
     - +3.4 ps
     - -17.8 ps
   * - after setup repair (9 cells resized, 3 of them to SLVT)
     - +0.5 ps
     - +3.4 ps
     - -17.8 ps
   * - after hold repair (22 hold cells in two rounds)
     - +0.5 ps
     - +25.7 ps
     - +10.0 ps

The port registers' mean read 524.4 ps at SS, the latest port register a descriptor router queue's ``credit`` at 541.3 ps (+16.9 ps); no early register and no late register to move, no clock gate trimmed. 27 cells new or changed, 29 wires taken off and routed again globally with no overflow; ``net22056`` keeps its guides (132 um on M5) and takes ``CTS_NDR_0``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - its route (``eco5_route``)
     - 5,677 s on 12 threads (30.7 GB)
     - no marker, no antenna violation, one attempt
   * - flavour swaps (``vt_swap5``)
     - 66 s
     - 2 cells to SLVT on 2 setup misses (``_42148_``, ``_41155_``); no slew driver; no hold endpoint under 3 ps
   * - final, GDS
     - about 5 minutes
     - no setup or hold violation at SS or FF

What the route gave the wire
----------------------------

The fifth round's extraction (``build/top/extract/eco5_route.spef``, read as text) gives ``net22056`` 9.95 fF to ground and 10.95 fF coupled (52%), 20.9 fF in all against run 21's 32.6 fF; its resistance is 3,167 ohm (3,090 before). The rule halved the coupling but did not bring it to the model's 3.6 fF: the coupled share stays above that of the tree's own ruled nets (2 to 33%). The wire therefore gained less than the round assumed, and the eleven leaves stand between run 21's place and the model's. Read again in the ECO's OpenROAD session (outside the repository; OpenROAD's arrivals stand about 33 ps after sign-off's here, the differences agree):

.. list-table::
   :header-rows: 1

   * - Reading
     - ``wire22067/A`` (SS)
     - ``clkbuf_leaf_87/Y``
     - Latest port register after the mean
     - Setup at SS, hold at FF
   * - ``vt_swap4``, run 21's extraction
     - 449.4 ps, slew 214.9 ps
     - 567.7 ps
     - +49.9 ps
     - +0.48, +5.25 ps
   * - ``vt_swap4``, the round's copy (the model)
     - 399.4 ps, slew 65.1 ps
     - 507.7 ps
     - +16.9 ps
     - -28.66, -17.79 ps (before the round's repairs)
   * - ``vt_swap5``, the fifth round's extraction
     - 419.8 ps, slew 126.4 ps
     - 534.6 ps
     - +16.3 ps (``burst[1]``)
     - +3.56, +9.12 ps

The leaves came 33.1 ps earlier than after the fourth route and 26.9 ps later than the model had them, close to the trial with the coupling halved. The final stage's register report (all 11,366 core_clk registers) gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean
     - Earliest (ahead of the mean)
     - Latest (after the mean)
   * - SS
     - 491.5 ps
     - 462.9 ps (28.6), ``u_spine.opening[1]``
     - 521.2 ps (29.7), ``u_spine.u_dev_router.gen_part[0].u_buffer.send_select[1]``
   * - FF
     - 329.4 ps
     - 298.5 ps (30.9), a register file counter
     - 364.7 ps (35.3), the same ``send_select[1]``
   * - run 21, SS and FF
     - 491.8 and 329.6 ps
     - 24.2 and 30.6
     - 49.4 and 55.5, ``u_spine.u_dev_arbiter.gen_part[3].u_queue.burst[1]``

``burst[1]``, still the latest port register in the ECO session's reading, stands 16.3 ps after the mean there. Since every core_clk register now lies within 36 ps of the mean at both corners, the clocks row came out of ``signoff/pending`` ahead of the sign-off run.

Sign-off and the project's checks
---------------------------------

The whole run on the final stage's layout (``signoff run signoff/txg_top.toml -j 12 --out build/signoff/txg_top --record``, recorded in ``runs/signoff.csv``, 1,734 s beside the project's checks below):

::

    PASS  electrical   13 of 13 items passed, 524 s
    PASS  slack        36 of 36 items passed, 530 s
    PASS  clocks       16 of 16 items passed, 1298 s
    PASS  routing      6 of 6 items passed, 1722 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 1734 s
    OPEN  goals        0 of 1 items passed, 0 s
            fail bench_beats_per_cycle: 0.855 (at least 0.9) [open: ...]
    SIGNOFF OPEN txg_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The clocks item passes for the first time at the top. Port-register skew is 23.6 / 27.5 / 29.7 ps at SS / TT / FF against 47.1, now on the early side (``u_spine.u_desc_router.port_data[10]``, 467.9 ps against a mean of 491.5 ps at SS), with no port register over (run 21: 49.4 / 52.2 / 55.5 ps, 1 / 13 / 52 over). Clock slew is 35.9 ps at TT against 60.

Setup +3.56 ps at SS (``u_spine.u_core_handshake.access_address[5]``), +96.3 ps at TT, +143.1 ps at FF; hold +26.4 ps at SS, +15.8 ps at TT, +9.1 ps at FF (``u_spine.u_host_router.gen_part[0]`` read buffer data bits, a scan hop), in both modes (run 21: setup +0.48 ps, hold +5.5 ps at FF). No pin over the slew limit (the worst 312.7 ps at FF against 320). IR drop 1.57% on VDD and 1.75% on VSS, power 312.8 mW, mutants 27 of 30 (18 of 20 control), cell area 8,475.3 um\ :sup:`2`, 943,193 um of wire; DRC, LVS and routing pass. The routing item notes that it holds ruled nets to the LEF's spacing, not to their rule's; the router reported no marker with the rule.

.. list-table::
   :header-rows: 1

   * - Project check (run 22's sign-off netlists and parasitics, the partition's of run 18)
     - Result
   * - ``make flat-timing``
     - pass in all four sessions: setup +1.15 ps at SS (func, inside the partitions: a staging register to an SRAM's write data, as in the partition's own sign-off), hold +5.91 ps at FF, hold +19.74 ps at SS; parasitics with 0 warnings of the SPEF reader
   * - ``make clock-report``
     - pass: insertion 577.1 / 455.2 / 392.3 ps at SS / TT / FF, skew 85.42 / 73.44 / 75.29 ps in both modes (run 21: 78.63 / 84.44 / 91.02), from a partition's staging register (or an SRAM clock pin at FF) to ``u_spine.opening[1]`` at SS and a register file counter at TT and FF; port clock latency within -9.72 to +5.31 ps of the budget; hold buffers 3.58% of the cell area; SLVT 11.25% of 262,587 cells
   * - ``make scan-shift-top``
     - pass: 44 chains holding all 48,264 scan flops, 1,478 shift cycles in 569 s beside the flat sessions
   * - ``make flat-timing-bad-parasitics`` (after the sign-off run)
     - fails as it must: the top's SS parasitics without net ``_00000_`` (driver ``u_spine.u_desc_router.gen_part[1].u_queue.head_valid``) give ``check func/SS parasitics FAIL 1 unannotated and 0 partially annotated drivers with loads``, naming that net

The clock report's twelve sessions ran side by side, at most two at a time, outside make's lock, with the commands that ``mk/flat.mk`` gives them (two threads each where make gives four), and ``make clock-report`` then judged them; flat timing ran from make with two threads a session. Skew at SS grew by 6.8 ps: the earliest register is now ``u_spine.opening[1]`` at 491.6 ps in that report, and the latest a partition register at 577.1 ps; at TT and FF it fell by 11 and 16 ps with the eleven leaves.

Sums and stage dates
--------------------

After the round ran, ``flow/top/eco.tcl`` changed without changing what any round does: the copy's writer was rewritten (its output compared byte for byte, above) and two comments were corrected. The stages of all five rounds were not rerun: their sums were taken again and their outputs marked up to date (``touch``) in stage order, and ``make top`` then ran nothing.

Not done in this run
--------------------

- The model of the rule (coupling at half the ground capacitance) was more optimistic than the route: the wire kept 52% of its capacitance coupled, and the leaves came 27 ps later than modelled. The round's repairs (14 hold buffers out, 9 cells resized, 22 hold cells in) were made for the earlier leaves; sign-off's setup and hold still pass with them. The final stage's DEF shows why: the rule kept the adjacent M5 tracks free, and long data wires took the tracks two off on both sides along the wire (``net17922`` 96 nm to the west over 85 um, ``net19102`` 96 nm to the east over 77 um, ``net21249`` 96 nm to the east over 46 um further south), each still coupling 2.2 to 3.9 fF in the extraction (against 9.0 and 8.0 fF on the adjacent tracks in run 21). The tree's own ruled nets, which gave the model its share, did not run beside such long parallel wires. A model for the next such wire would scale each neighbour's coupling by about 0.4 for the doubled spacing rather than cap it by the ground capacitance.
- The nine other clock nets over 100 um without a rule (slews 42 to 145 ps at SS) were left as they were, and so was the tree stage's own balance (branch ``cts-balance``), which rebuilds the top from its tree.
- ``make scan-shift-part`` was not rerun: the partition's netlist is run 18's, as in runs 19 to 21.
