Run 20: the top's late leaves behind a driver of their own
==========================================================

Run 19 left the top's final stage from the second ECO round's flavour swaps, with its whole sign-off failing on clocks (port-register skew, clock-pin slew) and open on hold at FF and on slew. This run reads why on run 19's layout, changes the third ECO round, and takes the top from run 19's flavour swaps (``vt_swap``) through the third round, its route and its flavour swaps (``vt_swap3``) to the final stage, sign-off, flat timing and the clock report. Every stage ran from make on the build folder that run 19 left, at the thread counts that the scripts set.

What run 19's layout showed
---------------------------

Probes outside the repository read ``build/top/vt_swap/txg_top.odb`` with its extraction in the ECO's OpenROAD session (the same libraries, parasitics and constraints as a round from ``vt_swap``):

- The latest clock pins are the registers of eleven leaf buffers (``clkbuf_leaf_87`` to ``_101_core_clk_regs``) at the spine's south end, 566 to 589 ps at SS against the port registers' mean of 524.5 ps in that session. A resizer buffer, ``wire22067`` (BUFx16f, at 155, 165 um), drives all eleven over about 100 um of wire (41.8 fF); it is itself fed over 133 um from ``wire22068``. Its output comes at 484.4 ps, the leaves' inputs at 530 to 545 ps, their outputs at 566 to 584 ps. Each leaf's wire costs 35 to 50 ps at SS.
- Among their 95 registers are the port skew's ``u_spine.u_dev_arbiter.gen_part[3].u_queue.burst[1]`` (588.9 ps) and the hold miss's ``u_spine.u_dev_router.rready``. Six of them have under 22 ps of setup slack at SS (3.6 ps the least, ``u_spine.u_dev_router.error_beat[2]``), every one on a device port input (``dev_rresp``, ``dev_rid``, ``dev_arready``). Those paths carry hold cells that the late clock had called for: on ``dev_rid[7]`` to a ``write_select`` register, three hold buffers of the tree stage (140 ps at SS) and two of the ECO (85 ps).
- The four registers over the clock slew limit stand 80 to 100 um from their leaf. Two of them (``u_spine.u_desc_router.port_data[2]`` and ``[85]``) sit in the descriptor router's fence, whose edge is 90 um from their leaf buffer: moving them towards the leaf takes them 2 to 9 um at most.
- The two pins over the slew limit share one net, ``u_spine.opening[1]``'s scan output, 200 um long (26.5 fF).

A trial in the same session put a BUFx16f at the centre of the eleven leaves' inputs: the leaves came 34 to 49 ps earlier at SS (50 ps at FF), hold at FF went from -15.6 to +1.8 ps, and setup at SS from +0.4 to -36.4 ps (tns -183.4 ps) on the device port inputs above. A repeater halfway along ``wire22068``'s wire as well took 72 ps more off and broke setup and hold by 100 and 60 ps; it was left out.

Changes
-------

``flow/top/eco.tcl``, from the third round on (the first two rounds run as before):

- Late leaves: where the latest port register is more than 40 ps after the mean at SS, and its leaf's input comes more than 30 ps after the driver of four or more leaves, a BUFx16f at the leaves' centre drives them. The round's step that takes hold buffers off setup misses (where every endpoint behind keeps 10 ps of hold without them), then setup repair by sizing, take up what the device port inputs lose.
- Registers whose clock pin sees more than 60 ps of slew at SS stay in place; those of one leaf get a clock buffer (BUFx4, SLVT) at their centre on the leaf's net.

A first version kept each leaf no earlier than its registers' setup slack allowed, less 8 ps, with delay buffers (BUFx4, LVT) ahead of it. The buffers came to about 25 ps each, so the four latest leaves ended 2 ps later than before (583 to 591 ps at SS) and the skew misses would have stayed; that round was run and set aside before its route.

``eco.tcl`` is an input of all three rounds' stages. Since the change leaves the first two rounds as they were, their stages were not rerun: their sums were taken again and their outputs marked up to date (``touch``) in the build folder, in stage order.

``tests/scan_shift/run.sh``: the simulation's time-out is an hour (it was 1,200 s). Run 19's top netlist shifted its 1,478 cycles in 922 s on an idle machine, in this run before the route started (``make scan-shift-top``: pass, 44 chains, all 48,264 scan flops).

``mk/top.mk``: the final stage starts from ``vt_swap3``.

Third round, swaps and final
----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - third round (``eco3``)
     - 203 s
     - the eleven leaves from 565.9 to 584.1 ps at SS to 532.0 to 536.2 ps (mean 524.5 ps); setup at SS from +0.4 to -36.4 ps and hold at FF from -15.6 to +1.8 ps with the new driver; 11 hold buffers (196 ps at FF in all) taken off setup misses in four passes; setup +0.4 ps after sizing (2 cells); 33 hold cells in one round, hold +10.0 ps at FF before legalization; three clock buffers for the four far registers; the resizer's slew repair put 3 buffers on ``u_spine.opening[1]``'s scan output; 42 cells new or changed, 41 wires taken off, global route with no overflow
   * - its route (``eco3_route``)
     - 6,453 s on 12 threads (31.9 GB)
     - no marker
   * - flavour swaps (``vt_swap3``)
     - 89 s
     - one gate's chain buffer to RVT; 3 cells to SLVT on 4 setup misses; no slew driver; no hold endpoint under 3 ps
   * - final, GDS
     - 473 s
     - setup +0.30 ps at SS, hold +8.46 ps at FF

Read flat on the final stage's sign-off netlist (``make clock-report``, func mode, SS): spine registers 496.4 to 577.6 ps (median 526.5), partitions' registers 500.8 to 576.2 ps (median 527.8), SRAMs 540.3 to 570.4 ps. The latest clock pin is now ``u_spine.u_dev_router.gen_part[2].u_buffer.slot_slack[0][1]``, one of the far registers, behind its new clock buffer; ``burst[1]`` came 29 ps earlier at TT (485.5 to 456.2 ps).

Sign-off and the project's checks
---------------------------------

The first whole run on the final stage's layout (``signoff run signoff/txg_top.toml -j 12 --out build/signoff/txg_top --record``, 2,633 s beside the flat sessions) still had run 19's pending rows for slack and electrical, which now pass, and failed on them:

::

    FAIL  electrical   13 of 14 items passed, 882 s
            fail pending/*: nothing fails under the pending row txg_top:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 886 s
            fail pending/*: nothing fails under the pending row txg_top:slack: remove the row
    OPEN  clocks       13 of 16 items passed, 1916 s
            fail port_skew/func/SS/core_clk: 0.052616 ns (at most 0.047059), u_spine.u_dev_router.gen_part[2].u_buffer.slot_slack[0][1]$_SDFFCE_PN0P_/CLK at 0.5444, mean 0.4918; 1 of 8690 port registers over [open: ...]
    SIGNOFF FAIL txg_top (not signed off): 25 passed; failed: slack, electrical; open: clocks, goals; not applicable: frozen, antenna, rebuilt, faults, record

The rows for slack, electrical, flat timing and the clock report came out of ``signoff/pending``, the clocks row now names the one register, and the whole run ran again on the same layout:

::

    PASS  electrical   13 of 13 items passed, 645 s
    PASS  slack        36 of 36 items passed, 650 s
    OPEN  clocks       13 of 16 items passed, 1759 s
            fail port_skew/func/SS/core_clk: 0.052616 ns (at most 0.047059), u_spine.u_dev_router.gen_part[2].u_buffer.slot_slack[0][1]$_SDFFCE_PN0P_/CLK at 0.5444, mean 0.4918; 1 of 8690 port registers over [open: ...]
            fail port_skew/func/TT/core_clk: 0.05111 ns (at most 0.047059), ... at 0.4387, mean 0.3876; 1 of 8690 port registers over [open: ...]
            fail port_skew/func/FF/core_clk: 0.050858 ns (at most 0.047059), ... at 0.3807, mean 0.3298; 1 of 8690 port registers over [open: ...]
    PASS  drc          3 of 3 items passed, 2259 s
    PASS  routing      6 of 6 items passed, 2350 s
    OPEN  goals        0 of 1 items passed, 0 s
    SIGNOFF OPEN txg_top (not signed off): 27 passed; open: clocks, goals; not applicable: frozen, antenna, rebuilt, faults, record

Setup +0.30 ps at SS, +94.2 ps at TT, +140.7 ps at FF; hold +25.0 ps at SS, +14.1 ps at TT, +8.5 ps at FF (``u_spine.u_desc_router.port_data[57]`` to a descriptor queue register), in both modes. No pin over the slew limit (the worst 297.8 ps at SS). Clock slew 38.9 ps at TT against 60 (run 19: 160.7). IR drop 1.57% on VDD and 1.75% on VSS, power 312.9 mW, mutants 27 of 30 (18 of 20 control), cell area 8,472.6 um\ :sup:`2`, 943,260 um of wire; DRC (368 of 1,836 windows, as the deck draws them) and routing pass. The run took 2,350 s on 12 jobs, beside the top's scan shift, and wrote its figures in ``runs/signoff.csv``.

The port skew is now one register's: ``slot_slack[0][1]`` stands 100 um from its leaf, ``clkbuf_leaf_86_core_clk_regs``; the round's clock buffer at the register mended its clock slew (121.4 ps at SS before) but added its own delay behind the long wire, and the register comes 3.8 to 5.5 ps past the bound at each corner. A buffer at the leaf's end of the wire, or a leaf that comes earlier, would serve it; that needs a fourth round and its route.

.. list-table::
   :header-rows: 1

   * - Project check (run 20's sign-off netlists and parasitics, the partition's of run 18)
     - Result
   * - ``make flat-timing``
     - pass in all four sessions: setup +0.30 ps at SS (func), hold +5.93 ps at FF, hold +19.74 ps at SS; parasitics with 0 warnings of the SPEF reader
   * - ``make clock-report``
     - pass: insertion 577.6 / 465.2 / 403.5 ps at SS / TT / FF, skew 81.25 / 83.96 / 86.79 ps, in both modes; port clock latency within -9.78 to +5.17 ps of the budget; hold buffers 3.58% of the cell area; SLVT 11.25% of 262,552 cells
   * - ``make flat-timing-bad-parasitics``
     - fails as it must: with net ``_00000_`` (driver ``u_spine.u_desc_router.gen_part[1].u_queue.head_valid``) dropped from the top's SPEF, the parasitics check reads 1 unannotated driver with loads and names that net
   * - ``make scan-shift-top``
     - pass: 44 chains holding all 48,264 scan flops, 1,478 shift cycles in 870 s beside the sign-off run (on run 19's netlist, before the route: 922 s on an idle machine)

The clock report's twelve sessions ran side by side, at most two at a time, outside make's lock, with the commands that ``mk/flat.mk`` gives them (two threads each where make gives four), and ``make clock-report`` then judged them; flat timing ran from make with two threads a session.

Not done in this run
--------------------

- A fourth ECO round for the one register over the port skew bound.
- The tree stage's own fixes (branch ``cts-balance``), which rebuild the top from its tree.
- ``make scan-shift-part`` was not rerun: the partition's netlist is run 18's, as in run 19.
- The ECO's centre of a set of pins is computed in ``flow/top/eco.tcl`` as in ``flow/common/eco_repair.tcl`` (eight lines); a shared procedure would change the partition's ECO stages' inputs and rerun them.
