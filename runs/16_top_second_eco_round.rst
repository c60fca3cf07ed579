Run 16: the top's second ECO round
==================================

Run 15 signed off the partition and left the top with setup, hold, slew and clock slew misses. This run traces them, adds a second round to the top's timing ECO for what it found, repeats the partition's whole sign-off run on the new testbench, and measures one change to the partition's clock tree for the insertion delay that the clock report asks for.

Partition: sign-off on the new testbench
----------------------------------------

``signoff run signoff/txg_part.toml -j 6 --record`` on run 15's layout at commit ``541e596`` (1,034 s) ends ``SIGNOFF PASS txg_part: 27 passed``, with the same figures as run 15's run: setup +13.3 ps at SS, hold +2.0 ps at FF, bench 0.855 beats a cycle, mutants 27 of 30 (19 of 20 control).

Top: what run 15's misses came from
-----------------------------------

Read in sta on run 15's final top and the sign-off parasitics at SS and FF (scripts outside the repository):

- ``u_spine.opening[1]`` was placed at y 244.4 um, between the north and south partitions, by global placement; the tree builder hung it on ``clknet_leaf_89_core_clk_regs``, whose buffer and other registers are near y 70 to 98 um. Its clock pin sees 265.0 ps of slew at SS and 83 ps of wire at FF, and the slew raises the register's hold time to 22 ps. Its scan input misses hold by 20.9 ps at FF and its data input has -0.1 ps. No clock leaf's buffer stands within 60 um of it.
- That leaf also set the skew trim's first target in the tree stage (``trim.rpt``: 685.4 ps at ``clkbuf_leaf_89_core_clk_regs/A``, the next leaf 669.5 ps), and every early group was trimmed up to it.
- ``host_rdata[2]`` reaches eight read buffer registers through three ``BUFx2`` hold buffers from the tree stage and the first round's ``HB2xp67`` at the port, then an input ``BUFx4`` and a ``BUFx2``. Every one of those eight endpoints has 30.8 ps or more of hold at FF, and the first partition's three miss setup by up to 33.2 ps.
- The first partition's read buffer clock gates miss their enable's setup by up to 19.6 ps: ``host_rid[7]`` comes 510 ps after the registers' mean clock, and the gate's clock pin is about 85 ps ahead of its registers (two levels of the gated tree). An SLVT gate (same footprint) has 11 ps less gating setup; its clock output is 3.9 ps earlier. A delay on the gate's clock would move its registers too, and those at the ports must stay within 47 ps of the mean.

Partition: a tree of SLVT buffers (trial)
-----------------------------------------

The clock report's 600 ps at SS is out of reach with run 15's trees: the top reaches the partitions' clock pins at 240.7 to 268.1 ps, and the partition's own tree its registers 322 to 400 ps after its pin. A trial ran the partition's tree stage (``flow/part/cts.tcl``) on run 15's placement in a scratch folder, with every clock buffer of the tree, the SRAM buffers and the gates' delay chains in the SLVT flavour, and stopped after the stage's clock reports, before its repairs (3 threads, 44 s). The stage's own reports, on placement estimates:

.. list-table::
   :header-rows: 1

   * - Figure at SS (placement estimates)
     - Run 15 (LVT buffers)
     - Trial (SLVT buffers)
   * - Mean clock arrival of the ungated registers
     - 352.5 ps
     - 304.5 ps
   * - Earliest register, latest pin (bank 3's SRAM), rise
     - 275.4 ps, 421.4 ps
     - 234.8 ps, 364.9 ps
   * - Delay buffers ahead of the 64 clock gates
     - 21
     - 14

The tree comes out about 14% shorter. The SRAMs' clock pins stand 60 to 69 ps after the ungated registers' mean in both, and the stage's spread from the earliest register to the latest SRAM pin is 130 to 146 ps on these estimates, against 78 ps (322 to 400 ps) on run 15's extracted layout. The change is not adopted here: it needs the partition rebuilt from its tree stage and the top after it, about seven hours on this machine.

Top: the second ECO round
-------------------------

``flow/top/eco.tcl`` and ``flow/top/eco_route.tcl`` now take the round and its start, as the partition's do, and ``mk/top.mk`` defines two rounds: ``eco`` from the detailed route and ``eco2`` from the first round's route, each on the parasitics of the route before it (``flow/top/extract.tcl`` extracts any routed stage). The first round runs as in run 15: its script changed only by taking its round and start from make and by steps that run from the second round on, so run 15's first-round database, route and SPEF were kept and their content sums brought up to date by hand, without a rerun. Two aborted starts of that round overwrote its log and its timing report (``eco.log``, ``eco_timing.txt``); run 15's record keeps their figures. The second round adds three steps ahead of the repairs:

- A register whose clock pin sees more than 60 ps of slew at SS moves halfway from its leaf buffer to the driver of its data input (inside its fence, if it has one), and is legalized with the new cells. It moved ``u_spine.opening[1]`` from y 244.3 to y 114.2 um, and ``queue_enable[22]`` of the first partition's register file (62.6 ps) by 0.5 um, to the edge of its fence. Its nets keep their old parasitics in the ECO's session.
- On each path that misses setup at SS, the hold buffer nearest the endpoint whose removal leaves every endpoint behind it at least 10 ps of hold at FF, less its own delay, comes out, one a startpoint in a pass: 7 came out in the first pass (20.4 to 39.6 ps each at FF), none in the second.
- A clock gate whose enable misses setup at SS takes the SLVT flavour: 23 gates of the host router's read buffers.

Hold cells then need setup slack for their own delay too (a reserve of 45 ps, 15 in the first round). In the ECO's session, on the first round's extracted route, setup at SS went from -35.0 to -15.7 ps with the first three steps and to -9.4 ps after sizing; hold at FF from -20.9 ps (stale parasitics at the moved register) to +3.0 ps, with 216 hold cells. 261 cells were new or changed and 50,963 locked; 520 nets lost their wires. The round took 125 s, and its route 4,254 s on 12 threads (32.2 GB), with no marker.

The final stage's reading of that route (``final.rpt``, its own extraction): setup -17.2 ps at SS (19 endpoints), hold +8.1 ps at FF. The worst path is ``host_rdata[232]`` into a read buffer register of the first partition, through the first round's hold cell ``hold_fix_1_49134417`` (``HB2xp67``), which took 99.8 ps at 147 ps of slew: the hold buffer behind it, ``hold25730``, was one of the seven taken out, and its four loads moved onto the hold cell. The ECO's session read that net with its old parasitics and did not see it.

Top: flavour swaps on the route
-------------------------------

A new stage, ``flow/top/vt_swap.tcl`` (``make top-vt-swap``), reads the second round's route with its extracted parasitics and changes cells only to another flavour of the same footprint, so no wire changes and no route is needed. The final stage starts from it. It has three steps:

- Clock gates whose enable misses setup at SS get a later clock: the skew trim's buffers that feed the gate alone take the RVT flavour, nearest the gate first, until the enable reads 5 ps of slack; a swap is taken back if the enable or a register behind the gate is left with less than 3 ps of hold, or if such a register's clock comes more than 40 ps after the registers' mean (653.2 ps at SS), inside the port budgets' 47 ps. Each RVT buffer adds about 6.3 ps. The 13 gates of the first partition's read buffers under 5 ps took two buffers (9 gates) or one (4), none was taken back, and the session read their enables at +5.2 to +11.3 ps; the latest register behind them is at 682.1 ps.
- Cells on paths that miss setup at SS (not registers, clock gates or clock cells) take the SLVT flavour, nearest the endpoint first, each taken back if it leaves less than 8 ps of hold at its output. It swapped the two overloaded hold cells.
- The drivers of nets with a pin over the slew limit take the SLVT flavour, registers included: a ``BUFx16f`` on the scan enable net and the register ``access_address[7]`` of the core handshake, whose net had two pins 0.2 and 0.4 ps over.

The stage's own session does not read timing as the final stage does, and the stage gives paths only (``setup.rpt``), no figures:

- The port budgets take their reference register from the clock arrivals when the SDC is read, so the parasitics are read first, as in the final stage; the other way round the reference moved by 12.7 ps (-31.2 ps where the final stage read -17.2).
- After ``replace_cell``, the scenes' worst slack read -1,401.6 ps where ``report_checks`` read -7.0 ps.
- The final stage reads the SDC afresh, and the reference moved by 2.1 ps there: two gates that the session read at +0.2 and +0.4 ps came out at -1.8 ps. Targets of 6, 10 and 15 ps for the gates, with a second search after the swaps, came out worse (-4.2 to -4.8 ps), and that second search found none of the gates that the session read under the target at its end. A fresh session on the stage's output, with the same parasitics and the SDC read after them, reads the worst of those gates at -3.0 ps (sign-off: -3.1 ps), so it is the stage's own session that reads wrong after its swaps, not the extraction; what in that session moves is not traced. The stage keeps the 5 ps target and one search; a next version can check its result in a session of its own and swap again.

The ECO rounds read the SDC before the parasitics too, which may explain part of their gap to sign-off; that is not changed yet.

.. list-table::
   :header-rows: 1

   * - The final stage's reading (its own extraction)
     - Setup at SS
     - Hold at FF
   * - Second round's route
     - -17.2 ps (19 endpoints)
     - +8.1 ps
   * - With the setup and slew swaps only
     - -8.3 ps (15 endpoints, all gate enables)
     - +8.1 ps
   * - With the gates' clocks too (adopted)
     - -1.8 ps (2 endpoints, TNS -3.6 ps)
     - +6.0 ps

One pin stays over the slew limit: the scan enable pin of ``u_spine.opening[1]``, 363.6 ps at SS after the swap, at the end of the scan enable net's wire from its repeater at y 312 um. The register moved, and the ECO's session, with that net's old parasitics, did not repair the net.

Top: sign-off
-------------

``signoff run signoff/txg_top.toml -j 12 --record`` ran twice, first on the flavour swaps without the gate step (run 16a, 1,631 s), then on the adopted stage (run 16b, 1,785 s, recorded):

::

    SIGNOFF OPEN txg_top (not signed off): 26 passed; open: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

Clocks now pass, so their pending row is removed: clock slew 38.8 ps at TT (the worst at ``queue_enable[22]``), port-register skew 38.0 ps at SS against 47.1.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - Run 15
     - Run 16a (swaps without the gate step)
     - Run 16b (adopted)
   * - Setup at SS
     - -33.9 ps (39 endpoints)
     - -8.8 ps (15)
     - -3.1 ps (8 of 25,820), ``host_rid[7]`` to a clock gate enable
   * - Setup at TT / FF
     - pass
     - pass
     - +95.8 / +145.0 ps
   * - Hold at SS / TT / FF
     - +12.3 / -10.0 / -20.9 ps
     - +18.5 / +13.6 / +8.1 ps
     - +18.5 / +13.3 / +6.0 ps
   * - Pins over the slew limit
     - 4 at SS (328.8 ps)
     - 1 at every corner (363.6 ps at SS)
     - 1 at every corner (363.6 ps at SS), the scan enable pin of ``u_spine.opening[1]``
   * - Clock slew at TT, against 60 ps
     - 255.9 ps
     - pass
     - 38.8 ps
   * - Cell area, wire
     - 8,773.8 um\ :sup:`2`, 936,644 um
     -
     - 8,789.4 um\ :sup:`2`, 936,735 um
   * - Verdict
     - SIGNOFF FAIL (24 passed)
     - SIGNOFF OPEN (26 passed)
     - SIGNOFF OPEN (26 passed)

DRC (258 rules, no marker), routing, LVS, IR drop (1.53% on VDD, 1.69% on VSS), levels, bench, coverage and mutants (27 of 30, 18 of 20 control) pass in both.

Flat timing, the clock report and scan
--------------------------------------

On both levels' run-16 sign-off netlists and parasitics (the partition's from its run 16, the top's from run 16b):

.. list-table::
   :header-rows: 1

   * - ``make flat-timing`` session
     - Setup (ps)
     - Hold (ps)
   * - func, SS
     - -3.09 (8 endpoints, tns -11.20), the top's gate enables
     - +16.31
   * - func, FF
     - +145.04
     - +1.04, inside ``u_part0`` (a staging register into bank 1's SRAM)
   * - shift, SS / FF
     - +4,318.68 / +4,501.63
     - +16.31 / +1.04

The partition's own run reads that SRAM input's hold at +2.0 ps, so flat timing reads it 1 ps worse, a thin margin that stays listed. ``make clock-report``:

::

    figure func/SS/core_clk insertion_ps 682.46 600 FAIL latest at u_spine.u_host_router.gen_part[0].u_buffer.gen_slot[0].gen_half[1].data[138]$_DFF_P_/CLK
    figure func/SS/core_clk skew_ps 135.25 100 FAIL ... at 682.46, u_part3/u_staging.u_aligner.read_id[3]$_DFF_P_/CLK at 547.21
    figure func/TT/core_clk skew_ps 100.78 100 FAIL
    figure func/FF/core_clk skew_ps 81.14 100 PASS

The latest pin at SS is behind one of the gates whose trim buffers the flavour swaps made RVT. ``u_spine.opening[1]`` now gets its clock at 604.9 ps at SS (read in sta on the top's final database, outside the repository; 691.4 ps in run 15). Port clock latency is within -7.5 to +5.6 ps of the partition's budget, hold buffers are 4.86% of the cell area and SLVT cells 7.81% of 264,746, which pass. ``make scan-shift-part`` (8 chains, 9,203 scan flops) and ``make scan-shift-top`` (44 chains, 48,264 scan flops) pass on run 16's sign-off netlists.

What is open
------------

- The top's setup at SS, -3.1 ps on 8 clock gate enables of the first partition's read buffers. The gate step's in-session readings did not hold in the final stage, and its cause is not traced. A next ECO round that reads the SDC after the parasitics could put a delay buffer ahead of those gates, where the RVT chain is short of it.
- The scan enable pin of ``u_spine.opening[1]`` over the slew limit: the next ECO round reads that net's extracted wire and can buffer it; the register move should also repair the nets of the register that it moves in its own round.
- Flat insertion delay and skew: shorter trees at both levels (SLVT buffers, about 14% in the partition trial), and the SRAMs' clock pins brought nearer the registers' mean, with the top rebuilt after the partition (about seven hours).
- The bench stream rate (0.855 against 0.9), the edge-6 read path, ``make signoff`` from a clean checkout, and the locked cell counts, as before.
