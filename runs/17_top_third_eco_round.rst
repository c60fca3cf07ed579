Run 17: the top's third ECO round
=================================

Run 16 left the top open on setup at SS (-3.1 ps, eight clock gate enables of the first partition's read buffers behind ``host_rid[7]``) and on one pin over the slew limit (the scan enable pin of ``u_spine.opening[1]``, 363.6 ps at SS). This run adds a third timing ECO round and the flavour swaps again on its route, and probes how far the two levels' clock trees are from the clock report's 600 ps of insertion delay. It started from run 16's databases, which a later change of machine lost; its figures below come from the stages' own reports and from two whole sign-off runs on its layouts, neither recorded in ``runs/signoff.csv`` (see the end).

The third ECO round (``make top-eco3 top-eco3-route``)
------------------------------------------------------

``flow/top/eco.tcl`` takes a third round, ``eco3``, from the flavour swaps on the second round's route (``vt_swap``) and their extracted parasitics. Its steps beyond the second round's, which run only from the third round on, so that the first two rounds run as before:

- The parasitics are read ahead of the SDC, as in sign-off: the port budgets take their reference register from the clock arrivals that the SDC reads. The session's setup at SS then read -3.0 ps, against sign-off's -3.1 ps.
- A hold buffer whose input net is driven by a hold cell is not taken out, since its loads would go to that cell's weak output (run 16's second round left an ``HB2xp67`` driving four loads so).
- A clock gate whose enable has less than 0.5 ps of setup slack at SS gets a trim buffer (``BUFx4``, about 25 ps at SS) ahead of its clock pin, where every register behind it has at least 40 ps of setup slack and its latest clock stays within 45 ps of the port registers' mean, inside the port budgets' 47 ps. After the inserts the timer's worst slack read -1,253.7 ps while ``report_checks`` read -3.0 ps; ``sta::find_timing -full_update`` mends that.
- Setup repair runs without margin: with the first two rounds' 10 ps, sizing took one endpoint behind three hold cells from +0.1 to -3.5 ps in a first try of the round.

The round took 140 s. Seven gates were delayed (enable slack -3.0 to +0.5 ps before), 986 cells were new or changed and 983 nets lost their wires; in the session, setup at SS went from -3.0 to +0.6 ps and hold at FF from +4.6 to +3.7 ps. Its route (``eco3_route``) took 4,362 s on 12 threads (31.9 GB) and ended with no marker and no antenna violation.

``flow/top/vt_swap.tcl`` runs again on that route as ``vt_swap3`` (``make top-vt-swap3``), now the final stage's default start. The stage's gate search had passed its target to the timer in seconds while the timer reads ps, so in run 16 it took only the gates that miss; ``vt_swap`` keeps that search as it ran, and ``vt_swap3`` searches at the 5 ps target. It took 67 s: 21 gates read under 5 ps, 16 took one RVT trim buffer (enables then +5.8 to +11.2 ps in the session) and 5 had no trim buffer that feeds them alone (+3.5 to +4.8 ps). The latest register clock behind a gate is 678.9 ps at SS, against the registers' mean of 655.6 ps. The final stage on it (303 s) read setup +1.47 ps at SS and hold +1.91 ps at FF.

Sign-off on the third round
---------------------------

Two whole runs of ``signoff run signoff/txg_top.toml -j 12`` read this layout:

- Run 17a, with the final stage started from ``eco3_route`` (before the swaps), not recorded: setup -1.5 ps at SS on 4 endpoints (a clock gate of the second partition's read buffers, ``u_icg``, and three of its split clones), hold +22.0 / +14.0 / +1.26 ps at SS / TT / FF, no pin over the slew limit (electrical passes), port-register skew 42.6 ps, clock slew 38.2 ps, IR drop 1.68%, cell area 8,861 um\ :sup:`2`, 937,341 um of wire. It ended SIGNOFF FAIL, from the two pending rows on slack and electrical that no longer held, and from the goals row.
- Run 17b, on the adopted final stage (from ``vt_swap3``), with ``--record``: slack passed (36 of 36 items), electrical passed (13 of 13), and corners, macros, power, LVS, mutants and IR drop passed, before the machine was shut down with DRC and routing still running. It gave no verdict and wrote no row.

The pending rows on the top's slack and electrical items are removed on run 17b's reading. The first two ECO rounds' and run 16's flavour-swap databases were kept from earlier scripts whose steps for those stages this change leaves as they were, and their content sums were brought up to date by hand; a rebuild from a clean checkout reruns them.

Clock trees against 600 ps (probes, scripts outside the repository)
-------------------------------------------------------------------

Read in sta on the routed top at SS:

- Without its skew trims (and the tree builder's own delay buffers), the spine's registers would see the clock at 452 ps (median), 529 ps (99th percentile) and 556 ps at most. Nearly every register sits behind 6 to 9 trim buffers, 150 to 230 ps in all. Flat (run 16), the spine's registers are at 604 to 682 ps (median 656), the partitions' at 547 to 669 ps (median 604) and the SRAMs' at 615 to 668 ps.
- The top's tree stage with ``repair_clock_nets`` run ahead of the skew trim, on the placed top (3 threads): the trim's first target went from 685.4 to 571.6 ps, its last from 711.8 to 598.4 ps, the groups' spread from 198.1 to 150.2 ps, and the trim buffers from 2,274 to 1,776. Branch balance: spine 639.6 to 621.7 ps, north partitions 639.2 to 615.0 ps, south 633.3 to 608.8 ps; the south branch (natural 609 ps on estimates) sets the floor, with the partition's own tree.
- The partition's tree stage with SLVT clock buffers, ``repair_clock_nets`` ahead of the gates' delay chains, and the SRAMs' clock pins one level up the tree: registers at 280 to 323 ps, SRAMs at 288 to 333 ps on estimates (spread 53 ps), but the write data into the SRAMs missed setup by 102 ps at global route, so that variant is not taken. With the SRAMs fed as before: registers at 278 to 333 ps, SRAMs at 326 to 365 ps; at global route after repair, setup +12.83 ps and hold +6.82 ps, no overflow (run 15 at the same stage: -16.86 ps and +7.13 ps). This is the partition's tree stage from run 18 on.
