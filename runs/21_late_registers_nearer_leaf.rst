Run 21: the top's late port registers on a nearer leaf
======================================================

Run 20 left the top's whole sign-off open on one register's port skew: ``u_spine.u_dev_router.gen_part[2].u_buffer.slot_slack[0][1]`` came 52.6 / 51.1 / 50.9 ps after the port registers' mean at SS / TT / FF, against 47.1. This run adds a fourth ECO round for it and takes the top from run 20's flavour swaps (``vt_swap3``) through that round, its route and its flavour swaps (``vt_swap4``) to the final stage, the whole sign-off, flat timing, the clock report and the scan shift. Every stage ran from make on the build folder that run 20 left, at the thread counts that the scripts set.

What run 20's layout showed
---------------------------

A probe outside the repository read ``build/top/vt_swap3/txg_top.odb`` with its extraction in the ECO's OpenROAD session:

- ``slot_slack[0][1]`` (at 182.7, 104.5 um) is clocked by ``far_clock_buffer_2`` (BUFx4, SLVT) 0.4 um from it, which the third round put there for its clock slew, on the net of ``clkbuf_leaf_86_core_clk_regs`` at 178.7, 202.0 um, about 100 um north. The leaf's output comes at 502.1 ps at SS, the register's clock pin at 577.6 ps; the port registers' mean is 525.1 ps in this session (OpenROAD reads arrivals about 33 ps later than sign-off here; the differences agree).
- Three leaves of the same tree stand within 10 um of it: ``clkbuf_leaf_89_core_clk_regs`` 3.2 um away at 531.4 ps, ``_90_`` and ``_91_`` at 532.3 and 531.6 ps. Hung on ``_89_``, the register comes about 6 ps after the mean, and its data input keeps about 50 of its 95 ps of setup slack at SS.

Changes
-------

``flow/top/eco.tcl``:

- From the fourth round on, a port register more than 40 ps after the mean at SS takes its clock from the nearest leaf buffer within 30 um whose output comes within 20 ps of the mean and which hangs below the same clock gate or port (the first cell up the tree that is not a buffer), and a far clock buffer left with no load goes. The router's incremental mode follows each change of a pin's net, so the changed nets get new guides (read back from the round's database: the register's pin lies inside the guides of ``clkbuf_leaf_89``'s net).
- The first version took any leaf. It hung two of the descriptor router's port registers (``port_data[2]`` and ``[85]``, 40.3 ps after the mean behind ``far_clock_buffer_0``) on a leaf of a queue's gated clock, which would have changed the function. It was stopped before its route, and the check of the clock gate came in.
- The partition-pin slew loop counted in a variable named ``round``, which overwrote the round's name (``eco``, ``eco2``, ...). Every check of the round after that loop therefore found neither ``eco`` nor ``eco2``, and since the third round came in (run 17) the first two rounds of runs 18 to 20 ran the steps meant from the third round on: the clock gates' trim buffers (``gate_clocks_delayed.txt`` stands in the first round's folder), the buffers kept behind hold cells, and setup repair without a margin. The counter is now ``pass``, and those steps run in every round, as they ran; the comments and the records of runs 17 to 20, which say that the first two rounds run as before, are wrong on this point. The stages of the first three rounds were not rerun: their sums were taken again and their outputs marked up to date (``touch``) in the build folder, in stage order.

``mk/top.mk``: the fourth round (``eco4``, from ``vt_swap3``), its route (``eco4_route``), the flavour swaps on it (``vt_swap4``), and the final stage from ``vt_swap4``.

``signoff/pending``: the clocks row of run 20 came out ahead of the sign-off run.

Fourth round, swaps and final
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - fourth round (``eco4``)
     - 178 s
     - three port registers over the mean by more than 40 ps at SS: ``slot_slack[0][1]`` from 577.6 to 531.4 ps on ``clkbuf_leaf_89_core_clk_regs`` 3.6 um away (``far_clock_buffer_2`` removed), and the descriptor router's ``port_data[2]`` and ``[85]`` from 565.4 to 515.0 ps on the tree stage's ``clock_trim_0`` buffer 17 um away (``far_clock_buffer_0`` removed), all below the port ``core_clk`` (mean 525.1 ps in this session); slack unchanged by it (setup +0.3 ps at SS, hold +8.5 ps at FF); no hold buffer off a setup miss, no clock gate trimmed; 29 hold cells in two rounds, hold +10.0 ps at FF before legalization; 29 cells new or changed, global route with no overflow
   * - its route (``eco4_route``)
     - 6,150 s on 12 threads (32.2 GB)
     - no marker, no antenna violation, one attempt
   * - flavour swaps (``vt_swap4``)
     - 86 s
     - 4 cells to SLVT on 4 setup misses; no slew driver; no hold endpoint under 3 ps
   * - final, GDS
     - 386 s
     - setup +0.5 ps at SS, hold +5.2 ps at FF

The final stage's register report (all 11,366 core_clk registers) gives the latest clock pin at SS as ``u_spine.u_dev_arbiter.gen_part[3].u_queue.burst[1]``: 541.2 ps against a mean of 491.8 ps (+49.4), and 385.1 against 329.6 ps at FF (+55.5). In run 20 the latest had been ``slot_slack[0][1]`` at +52.6 and +50.9.

Why the eleven leaves came later
--------------------------------

The same probe on ``vt_swap4`` with the fourth round's extraction, against ``vt_swap3`` with the third's (OpenROAD's arrivals at SS):

.. list-table::
   :header-rows: 1

   * - Pin
     - after the third round's route
     - after the fourth round's route
   * - ``wire22068/Y``
     - 377.7 ps
     - 378.6 ps
   * - ``wire22067/A`` (133 um further)
     - 439.0 ps, slew 186.0 ps
     - 449.4 ps, slew 214.9 ps
   * - ``late_leaves_drive/Y``
     - 515.6 ps
     - 527.1 ps
   * - ``clkbuf_leaf_87_core_clk_regs/Y``
     - 556.2 ps
     - 567.7 ps

Every wire is routed again in each round along the kept guides, and the clock nets that a round routes again lose their non-default rule. The wire from ``wire22068`` to ``wire22067``, which no round changed, came 10 ps slower in the fourth round's route, and the eleven leaves behind ``late_leaves_drive`` (87, 88, 92 to 95, 97 to 101) came 11 ps later with it: their outputs stand 38 to 45 ps after the port registers' mean of 524.8 ps in this reading, and 46 of the 8,683 port registers 40 to 50 ps after it (54 over 35 ps; on the early side none over 30 ps). ``burst[1]`` of the fourth queue stands 28.6 um from its leaf (``clkbuf_leaf_92``) at +49.9 ps. That wire's net (``net22056``) has no non-default rule, and its kept guides run 132 um on M5 and 20 um on M4 (the same in ``vt_swap3``'s and ``vt_swap4``'s databases), so the route did not drop it to a lower layer: the 10 ps came from the detailed route within the same guides. The wire's 215 ps of slew at SS is the cause to mend: run 20's trial read a repeater halfway along it as taking 72 ps off these leaves, and the trial below reads it the other way; a wider rule for it, or the tree stage's own fixes (branch ``cts-balance``), would keep it from moving with each route.

A trial on ``vt_swap4`` with placement estimates in place of the extraction (``estimate_parasitics -placement``, outside the repository) reads that wire at 37.2 ps with 113.3 ps of slew, against 70.8 ps and 214.9 ps extracted: the estimates take about half of its delay. A repeater on it, at half or 70% of the way from ``wire22068`` to ``wire22067``, made the eleven leaves later under the estimates, by 2.4 ps (BUFx12f, SLVT, halfway) to 33 ps (BUFx4, LVT); BUFx16f lost 4.7 ps halfway. Run 20's trial, whose repeater took 72 ps off, read the extraction, in which the repeater's two new nets had no extracted wire. Neither reading predicts the routed result, so a repeater is not a sure fix. Larger leaf buffers, read on the extraction (sizing keeps every wire), gain little: the eleven leaves as BUFx10 or BUFx12f (SLVT) come 1.1 to 1.8 ps earlier, as BUFx16f 1.9 ps later, and hold at FF falls from +5.2 to +1.5 ps with the largest. The tree stage's own fixes (branch ``cts-balance``), which rebuild the tree, are the other way.

Sign-off and the project's checks
---------------------------------

The whole run on the final stage's layout (``signoff run signoff/txg_top.toml -j 12 --out build/signoff/txg_top --record``, recorded in ``runs/signoff.csv``, 2,255 s on an idle machine after the project's checks below). A first start beside the flat sessions was stopped after a few minutes, so that its pending row for clocks could name this run's register; the row then named the final stage's figures:

::

    PASS  electrical   13 of 13 items passed, 684 s
    PASS  slack        36 of 36 items passed, 689 s
    OPEN  clocks       13 of 16 items passed, 1593 s
            fail port_skew/func/SS/core_clk: 0.04942 ns (at most 0.047059), u_spine.u_dev_arbiter.gen_part[3].u_queue.burst[1]$_SDFFE_PP0P_/CLK at 0.5412, mean 0.4918; 1 of 8690 port registers over [open: ...]
            fail port_skew/func/TT/core_clk: 0.052204 ns (at most 0.047059), ... at 0.4397, mean 0.3875; 13 of 8690 port registers over [open: ...]
            fail port_skew/func/FF/core_clk: 0.055498 ns (at most 0.047059), ... at 0.3851, mean 0.3296; 52 of 8690 port registers over [open: ...]
    PASS  drc          3 of 3 items passed, 2071 s
    PASS  routing      6 of 6 items passed, 2255 s
    OPEN  goals        0 of 1 items passed, 0 s
    SIGNOFF OPEN txg_top (not signed off): 27 passed; open: clocks, goals; not applicable: frozen, antenna, rebuilt, faults, record

Setup +0.48 ps at SS, +94.7 ps at TT, +141.9 ps at FF; hold +25.7 ps at SS, +14.9 ps at TT, +5.5 ps at FF (``u_spine.u_dev_arbiter.gen_part[1].u_queue.gen_entry[1].held_beats[1]`` to that queue's ``burst[0]``, one of the late leaves' registers), in both modes. No pin over the slew limit (the worst 303.9 ps at FF against 320). Clock slew 37.4 ps at TT against 60. IR drop 1.57% on VDD and 1.75% on VSS, power 312.9 mW, mutants 27 of 30 (18 of 20 control), cell area 8,474.5 um\ :sup:`2`, 943,189 um of wire; DRC, LVS and routing pass.

The port skew now misses on the late leaves' registers, not on one far register: 1 register over the bound at SS, 13 at TT and 52 at FF (run 20: one at each corner, ``slot_slack[0][1]``, 52.6 / 51.1 / 50.9 ps). The worst moved from 52.6 to 49.4 ps at SS, and from 50.9 to 55.5 ps at FF. The fourth round mended the register that it aimed at and lost more on the leaves that the route moved; the final stage stays on ``vt_swap4``, since the next step (the long wire ahead of ``wire22067``) starts from it.

.. list-table::
   :header-rows: 1

   * - Project check (run 21's sign-off netlists and parasitics, the partition's of run 18)
     - Result
   * - ``make flat-timing``
     - pass in all four sessions: setup +0.48 ps at SS (func), hold +5.52 ps at FF, hold +19.74 ps at SS; parasitics with 0 warnings of the SPEF reader
   * - ``make clock-report``
     - pass: insertion 576.2 / 466.7 / 408.6 ps at SS / TT / FF, skew 78.63 / 84.44 / 91.02 ps, in both modes (run 20: 81.25 / 83.96 / 86.79); port clock latency within -9.32 to +4.88 ps of the budget; hold buffers 3.58% of the cell area; SLVT 11.25% of 262,579 cells
   * - ``make scan-shift-top``
     - pass: 44 chains holding all 48,264 scan flops, 1,478 shift cycles in 782 s beside the flat sessions

The clock report's twelve sessions ran side by side, at most two at a time, outside make's lock, with the commands that ``mk/flat.mk`` gives them (two threads each where make gives four), and ``make clock-report`` then judged them; flat timing ran from make with two threads a session. ``make flat-timing-bad-parasitics`` was not run again in this run.

Not done in this run
--------------------

- The long clock wire from ``wire22068`` to ``wire22067`` (133 um, 215 ps of slew at SS) is not mended; a fifth round and its route (about two hours) did not fit before landing.
- The tree stage's own fixes (branch ``cts-balance``), which rebuild the top from its tree.
- ``make scan-shift-part`` was not rerun: the partition's netlist is run 18's, as in runs 19 and 20.
- The ECO's centre of a set of pins is computed in ``flow/top/eco.tcl`` as in ``flow/common/eco_repair.tcl`` (eight lines); a shared procedure would change the partition's ECO stages' inputs and rerun them.
