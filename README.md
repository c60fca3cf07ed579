# Colorado-TXG

Colorado-TXG is the RDMA transmit gather engine of the DPU. It takes gather descriptors, reads each packet's payload from host memory (over PCIe) or from the accelerator's HBM, and sends the packets, in order within each of 32 send queues, on four 256-bit AXI4-Stream ports, one for each 200G port. It is built in ASAP7 at 1.0625 GHz as one hardened partition, `txg_part` (eight 256x128 SRAMs of staging), placed four times in mirrored pairs around a spine of standard cells in `txg_top`.

![txg_top after routing: the four partitions in mirrored pairs beside the spine](runs/txg_top_route.png)

The design is **not signed off**. The RTL is the one after commits `9a4c4c1`, `add8600` and `58660a2`, which mend three port defects (record "Run 23"). At RTL the bench passes every run, with 0.999 beats a cycle on the workload run and 1.000 on the whole-burst run against 0.9, and coverage at both levels and the mutants at the top pass. The partition of this RTL was laid out through six ECO rounds twice, with the same results, and its whole sign-off ended `SIGNOFF PASS txg_part` with setup +7.38 ps and hold +0.31 ps, the worst over the corners and modes (runs 26 and 27); neither build folder survived a change of machine. The top of this RTL reached its first ECO round on those partition views (runs 26 and 27), not its final stage, so it has no top sign-off, flat timing, clock report or top scan shift simulation. From the partition's checkpoints, `make signoff` in a clean clone rebuilt all six ECO rounds, the final stage and the views, each result equal to run 27's, and that build's whole sign-off ended `SIGNOFF PASS txg_part` with run 26's figures and its scan shift simulation passed (runs 29 and 30). The sixth round's route is kept in the repository as the default checkpoint, from which the build goes on, with the third round's route (run 29) and the detailed route (run 28) beside it. The last top layout that finished is run 22's, of the RTL at commit `d378b45`, before the three mends: its whole sign-off ended `SIGNOFF OPEN txg_top`, open only on the bench's stream rate, and flat timing, the clock report and the scan shift passed. Every top layout figure below is of that layout. The open items are listed below and in `signoff/pending`.

**RTL freeze** was declared at commit `c77f0c8`: the netlist that it gives sets the partition's outline (the plan, section "Partition outline"). After freeze, an RTL change needs a reason from a report, a review or a failing test. The RTL changed after freeze at commits `9a4c4c1`, `add8600` and `58660a2`, each for a failing testbench run (record "Run 23"), and the outline stays as it was.

![txg_part after routing: the SRAM rows north and south, the spine side to the west](runs/txg_part_route.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Stream rate, 512 B packets, beats of different IDs interleaved | at least 0.9 beats a cycle | 0.999 (pass), also in sign-off's bench run | bench `+test=workload`, run 23 |
| Stream rate, each burst returned whole in issue order | 0.9 beats a cycle | 1.000 (pass) | bench `+test=whole_burst`, run 23 |
| Stream rate at 40, 48 and 64 tags | 0.9 at every count | 0.999 interleaved and 1.000 whole-burst at each count (pass) | `make tag-count`, run 23 |
| Every half-beat written to staging by edge 6 after its R handshake | edge 6 | 159 of every 1000 halves later, the worst at edge 12 (miss) | `make read-path`, runs 2, 4 and 23 |
| Core clock, partition | 941.18 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps | setup +7.38 ps at SS, +135.4 at TT, +185.9 at FF; hold +16.0 ps at SS, +8.9 at TT, +0.3 at FF, on an input port's path against the port budget (pass; whole sign-off SIGNOFF PASS) | run 26 |
| Core clock, top | as above | run 22's layout (RTL at `d378b45`), whole sign-off: setup +3.56 ps at SS, +96.3 at TT, +143.1 at FF; hold +26.4 ps at SS, +15.8 at TT, +9.1 at FF (pass); flat across both levels, with run 18's partition: setup +1.15 ps at SS (inside the partitions), hold +5.91 ps at FF (pass) | run 22 |
| Partition cells | 52,000 planned (26,000 in the requirements' estimate) | 39,692 after synthesis; 53,745 in the final layout with tree, repair and hold cells; 9,203 flops, 40 tags | run 26 |
| Spine cells | 28,000 planned (14,000 in the requirements' estimate) | 29,093 after synthesis (run 23); 11,448 flops (run 3) | runs 3 and 23 |
| Partition utilization | 54% | 59.2% routed (sign-off's figure, macros counted) on run 15's layout of the RTL before the mends, outline 131.328 x 259.2 um | runs 7 and 15 |
| Scan chains per partition | eight of at most 1,200 flops | eight of 1,151 | run 3 |
| SLVT share | at most 32% of cells | 11.25% of 262,587 standard cells, flat, on run 22's layout (pass) | run 22, `make clock-report` |
| Insertion delay | at most 600 ps, flat | run 22's layout: 577.1 ps at SS (pass), 455.2 at TT, 392.3 at FF, flat, at a partition's staging register at SS and TT and an SRAM clock pin at FF | run 22, `make clock-report` |
| Skew | at most 100 ps, flat | run 22's layout, flat over 48,178 register and 32 SRAM clock pins: 85.4 ps at SS, 73.4 at TT, 75.3 at FF (pass), to `u_spine.opening[1]` at SS and a register file counter at TT and FF | run 22, `make clock-report` |
| Port clock latency | within 25 ps | run 22's layout: each partition within -9.7 to +5.3 ps of its budget (pass) | run 22, `make clock-report` |
| Hold-buffer area | under 10% | partition alone: 9.51% (10,336 hold cells, 753.7 of 7,927.1 um2, by the clock report's rule, run 26's final partition); over the whole design not measured, since the top of this RTL is not laid out (listed in `signoff/pending`); run 22's 3.58% counted only `repair_timing`'s cells and left out the ECO's hold cells, which the report now counts | runs 22 to 26 |
| Static IR drop | 1% in the partition, 2% at the top | partition 0.47% (3.3 mV), fed at its M6 pins (run 18's layout); top 1.57% on VDD (11.0 mV worst) and 1.75% on VSS (12.3 mV) from bumps at a 50 um pitch, with M7 straps in VDD/VSS pairs and M8 and M9 2 um wide (run 22's layout) (pass) | runs 18 and 22 |
| Power | | partition 74.1 mW at TT on the bench's workload in sign-off (run 26); top 312.8 mW (run 22's layout) | runs 22 and 26 |
| Channels between partitions | at most 12 um | 10.8 um, die 336.960 x 537.840 um | runs 3 and 9 |
| Scan shift simulation | a shift through every chain on the final netlist | partition: pass, 8 chains holding all 9,203 scan flops, up to 1,151 a chain, 1,478 shift cycles in 91 s, on run 26's sign-off netlist (`make scan-shift-part`); top: pass on run 22's sign-off netlist, 44 chains with all 48,264 scan flops, 1,478 shift cycles in 569 s (`make scan-shift-top`) | runs 22 and 26 |
| Four-state reset simulation | no control output unknown after reset | pass | `make reset-x`, run 5 |
| Bench and mutants | every run passes, 26 of 30 and 14 of 20 mutants caught | 11 runs pass; mutants 27 of 30 (18 of 20 control) at the top (run 23) and 27 of 30 (19 of 20) at the partition (run 16). The plan (section "Verification") gives why the others live. | runs 16 and 23 |

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at the top and `--only lock,design,bench,coverage` at the partition, the partition's flow through global placement with the floorplan and scan check (and that check on a design with one SRAM turned over, where it must fail), the top's synthesis, `signoff run --early` at both levels, the four-state reset simulation, the tag-count runs, the clock report judge's test on made-up sessions, the partition checkpoint's test and the top ECO's late-leaves lookup on a made-up netlist. On run 28's machine (15 cores) it took 39 minutes from a clean clone, beside a partition route.

Other targets: `make bench` (lock, design and bench at both levels), `make model` (the Murphi models, outside CI, needs Debian's `rumur`), `make part-place` and `make top-place` (each level through global placement; results in `build/part/` and `build/top/`), `make part-cts`, `make part-route`, `make part-eco` (the timing ECO's first round on the routed partition: slew repaired by resizing drivers and setup by sizing, hold cells at the load pins at SS and FF, then clock leaves split, only the new and changed cells legalized, and every net routed again along the kept guides), `make part-eco2` (the second round, from the first round's route, with no clock split of its own), `make part-eco3` (swaps to SLVT on the second round's route of cells on setup misses and of drivers of nets over the slew limit, then a third round on their extraction, whose route first gives the nets at the second route's markers a new global route), `make part-eco4` (a fourth round on the third round's route: the clock cells ahead of port registers more than 40 ps after the port registers' mean at SS take the SLVT flavour, nets whose far pins are over 300 ps get a buffer at those pins' centre, then setup sizing and hold cells, and the route of every net along the kept guides), `make part-eco5` (a fifth round on the fourth round's route: each signal net of 40 loads or more with a pin over 200 ps is split by place into groups of at most 24 loads behind a buffer each, the drivers of pins over 250 ps take larger drives, then setup sizing and hold cells, and the route of every net along the kept guides), `make part-eco6` (a sixth round on the fifth round's route: hold cells at the load pins under 8 ps of hold, and a detailed route of only their nets, every other wire kept, in one session; the rounds share `flow/part/eco_open.tcl`), `make part-final` (filler, netlist, SPEF and GDS in `build/part/final/`, from the sixth round's route; `PART_FINAL_FROM=detail_route`, `eco`, `eco2`, `eco2_slew`, `eco3`, `eco4` or `eco5` starts it from that stage instead) and `make part-views` (Liberty at SS, TT and FF, one corner a session, and the abstract), `make top-cts`, `make top-global-route`, `make top-eco` and `make top-eco-route` (the first round of the top's incremental timing ECO on its routed database and the route of every net along the kept guides), `make top-eco2` and `make top-eco2-route` (the second round, from the first round's route: registers whose clock pin sees more than 60 ps of slew move toward their leaf buffer, hold buffers on setup misses whose endpoints keep 10 ps of hold without them come out, clock gates whose enable misses setup take the SLVT flavour, then the first round's repairs, with hold cells only where the setup slack also covers the cell's own delay), `make top-vt-swap` (flavour swaps on the second round's route, which keep every wire: the skew trim's buffers ahead of clock gates whose enable misses setup to RVT, cells on setup misses and drivers of nets over the slew limit to SLVT), `make top-eco3`, `make top-eco3-route` and `make top-vt-swap3` (a third round from the flavour swaps, its route, and the same swaps on it; from this round on, the latest port register's leaf buffers, where a long wire makes them late, get a driver of their own at their centre, and registers whose clock pin sees more than 60 ps of slew stay in place behind a clock buffer of their own at their centre), `make top-eco4`, `make top-eco4-route` and `make top-vt-swap4` (a fourth round from those swaps, its route, and the swaps on it; from this round on, a port register more than 40 ps after the mean at SS takes its clock from the nearest leaf within 30 um that comes within 20 ps of the mean and hangs below the same clock gate or port), `make top-eco5`, `make top-eco5-route` and `make top-vt-swap5` (a fifth round, in which a long clock wire without a non-default rule whose far loads see more than 150 ps of slew takes the tree's rule of double spacing), `make top-final` (from `vt_swap5`; `TOP_FINAL_FROM=detail_route`, `eco_route`, `eco2_route`, `vt_swap`, `eco3_route`, `vt_swap3`, `eco4_route`, `vt_swap4` or `eco5_route` starts it from an earlier stage) and `make top-gds`. `make signoff` builds both levels' synthesis netlists, which the sign-off reads, and both levels to GDS, the partition first and the top after it in a make of its own (so that `make -j` does not start the top on provisional partition views), and runs the whole sign-off of each, flat timing, the clock report and the scan shift simulations; it does not write `runs/signoff.csv`, and it has not been run from a clean checkout to its end (see the open items). `make clock-report-hold-rule` checks the clock report's rule for hold buffers on ten named cases, and a rule that knows only `repair_timing`'s names, which must fail. `make PART_CHECKPOINT= part-checkpoint-STAGE` writes a checkpoint of the partition from a build, for a routed stage from `detail_route` to `eco6`: the stage's database and the files that later steps read beside it (at every stage the scan stitch's log, whose chain lengths the scan shift simulation compares; at `eco2` that route's markers, which the third round's route reads), the content sums of every source that the stages up to it read, and the OpenROAD and Yosys versions, in `checkpoints/txg_part_STAGE.tar.xz` (`flow/common/checkpoint.sh`). `PART_CHECKPOINT` names the checkpoint that the partition's build takes instead of building synthesis through that stage, `eco6` by default (`detail_route` and `eco3` are kept too); the restore stops if any of those sources or versions differs from the checkpoint's, and `PART_CHECKPOINT=` (empty) builds the partition from synthesis. `make top-checkpoint-STAGE` and `TOP_CHECKPOINT=STAGE` do the same for the top's routed stages (`detail_route` to `vt_swap5`), with the top's scan chain table beside the database, and sums that cover the partition views they were built on; the top keeps no checkpoint, and `TOP_CHECKPOINT` is empty by default. `make checkpoint-check` (in CI) restores the partition's checkpoint, must find the files beside its database, and must see the restore refuse it after one line of `rtl/part/drain.sv` changes and when another OpenROAD version is recorded. `make late-leaves-check` (in CI) runs the top ECO's late-leaves lookup on a made-up netlist with a register on a buffer leaf behind a buffer, on a leaf behind a clock gate, on a clock gate's output, on a leaf driven by a port and on a port, and must see a lookup without those checks fail four of the five. `make clock-report-judge` (in CI) runs the clock report's judge on made-up sessions: a hold-buffer share of exactly 10% must fail, since the limit is under 10%, and an SLVT share of exactly 32% must pass.

The project needs the machine's `signoff` command (its sign-off, configured in `signoff/`), OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `.ci/run` installs what Debian serves and stops if one of the others is missing.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification with floorplan and clocking), the interface, the design review table, integration notes |
| `rtl/` | SystemVerilog: `txg_pkg`, cell wrappers in `lib/`, the partition in `part/`, the spine in `spine/`, the top in `top/`, and the SRAM's simulation model |
| `tb/` | the self-checking top-level testbench |
| `model/` | Murphi models of the messages and of the read data pipeline, and the Python reference model |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, for both levels |
| `mk/` | make fragments for the models and both flows |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `tests/` | unit benches, the floorplan check, model cases |
| `runs/` | the run table, records of runs that decided something, and pictures |
| `checkpoints/` | the partition's databases after its sixth and third ECO rounds' routes and after its detailed route, each with the scan stitch's log, the sums of its sources and the tools' versions (generated by `make PART_CHECKPOINT= part-checkpoint-eco6`, `part-checkpoint-eco3` and `part-checkpoint-detail_route`) |

## Open items

The full list, with figures, is `signoff/pending`. In short:

- The layout of the current RTL is not finished. The top of this RTL has no final stage, so its whole sign-off, flat timing, the clock report (with the hold-buffer share over the whole design) and the top's scan shift simulation have not run on it. The last layout that finished at the top is run 22's, of the RTL at commit `d378b45`. The partial layout of the current RTL is the flow's at commit `bb1f38e`, whose scripts the build still runs: the partition reached its final stage, views, whole sign-off (`SIGNOFF PASS`) and scan shift simulation in runs 26 and 27, and the top, from synthesis on those views, its first ECO round's route in run 26 and its detailed route, with 0 violations, in run 27 (records "Run 26" and "Run 27"). Both levels together take longer to build than a working session (see `make signoff` below), and no build folder has survived a change of machine, so run 28 built the partition again from synthesis and keeps its detailed route (0 violations, the wire length of runs 25 to 27) as a checkpoint in `checkpoints/` (record "Run 28"). From it, `make signoff` in a clean clone built the first three ECO rounds with run 27's results (record "Run 29"), and from the third round's route the fourth to sixth rounds, the final stage and the views, again with run 27's results, then the partition's sign-off (`SIGNOFF PASS`) and scan shift simulation (record "Run 30"). The sixth round's route is now the default checkpoint. The whole top has not run from those views. The partition's hold at FF (+0.31 ps, on an input port's path, against the port budget) leaves less margin than the 4 to 6 ps by which flat timing can read worse inside a partition; only flat timing shows whether the top's real paths keep it. Placement's repair still leaves nets of about a hundred loads on one driver, which the fifth round splits; limiting fanout at placement would serve the next build from synthesis. The top's ECO rounds were written against run 18's to 22's layouts; whether each is still needed on the new layout shows when it runs, and a script that is no longer needed stays in `flow/top/` outside the build, with the commit (`04cf48e`) at which it last ran.
- The edge-6 bound is missed under bank conflicts: the read-path test (`make read-path`, which fails: 159 of every 1000 halves are late, the worst at edge 12), the staging unit bench (`tests/unit/staging/run.sh`, which fails) and the pipeline model (`make model`, whose deadline run is kept as one that must fail) all show it. These tests stay outside CI as listed misses. It needs a shorter write path, an architecture change for review.
- One-beat bursts meet the rate but ask more of the memories: each read port must accept an address in at least 90% of cycles, and at the goal rate a block keeps about 540 host and 135 device bursts outstanding (Colorado-TXG design review, T1 and T2). No run holds `arready` low while measuring the rate, and the testbench's memories take any number of outstanding bursts. A memory that gathers beats of one ID before it returns them makes runs of one partition and slows the port (T3), and that order is not run either.
- `make signoff` builds both levels to GDS and runs the whole sign-off of each, flat timing, the clock report and the scan shift simulations. It has not been run from a clean checkout to its end. From a clean clone it builds the partition from its checkpoint. On 15 cores at 2.00 GHz the partition's six ECO rounds took 71 to 89 minutes a route (runs 29 and 30), and its final stage and views five minutes from the sixth round's route, which is now the default checkpoint. From there the top takes about twenty hours from synthesis on that machine (run 26's eight and a half hours at 2.2 to 2.6 times), longer than a working session. It goes on from the stages kept in the build folder.
- The top's late-leaves step (third to fifth ECO rounds, `flow/top/eco.tcl`) gives the latest port register's leaf buffers a driver of their own where a long wire makes them late. Its lookup (`flow/top/late_leaves.tcl`) now reports and leaves alone a register directly on a clock gate's output or on a port, and a leaf whose input is a port, and reads a leaf's wire delay at its parent's own output pin (a clock gate's `GCLK`); `make late-leaves-check` (in CI) runs it on a made-up netlist of each of those shapes, and the lookup that took every clock for a buffer leaf behind a buffer stops on three of them and misnames a clock gate's output on the fourth. The fourth round's step that moves a late port register to a nearer leaf now leaves a register whose clock net has no driving cell, which no test exercises. The current RTL's top has not reached those rounds. A reading of the top's scripts after the detailed route, with short sessions running them on small made-up designs, found no other stop; those sessions did not exercise `route_eco`'s retry after a pin without access, `apply_clock_rule` with the tree's rule, or the flavour swaps of clock gates.
- `runs/signoff.csv` holds the figures that `signoff run --record` last wrote, which `make signoff` does not: its `txg_part` rows are run 26's sign-off of the current RTL's partition (`SIGNOFF PASS`), and its `txg_top` rows run 22's sign-off of the top of the RTL at commit `d378b45` (`SIGNOFF OPEN`); the top of the current RTL has no sign-off.
- The tree stage balances the partitions' branch on placement estimates and by the view's latest register, and its skew trim leaves the reset synchronisers out; the top's ECO rounds and `make top-branch-swap` mend that on extracted parasitics (records "Run 19" to "Run 22"). The tree stage's own fixes were never built, and the branch that held them did not survive a change of machine.
- Sign-off's routing item holds ruled clock nets to the LEF's spacing, not to their rule's, as it notes. In run 22 the long clock wire under the tree's rule kept 52% of its capacitance coupled, against the model's 33%, because long data wires ran two tracks off on both sides (record "Run 22").
- Coverage is 100% of lines and branches at both levels and runs in CI.
- The locked planned sizes (52,000 cells for the partition and 28,000 for the top) are twice the requirements' estimates (26,000 and 14,000). The design is sized against the locked figures, which synthesis meets (39,700 and 29,093 in run 23), and `NUM_TAGS` is 40 so that the partition's flops fit eight scan chains of 1,200.
- The top's ECO session edits clock nets (delay chains on the partitions' branch, port registers' leaves) before its hold repair, which then reads those nets without extracted wire, as the partition's first round did before run 24. Its rounds put in 22 to 111 hold cells each in runs 19 to 22, against thousands in the partition's first round then, so the effect was small there; it has not been traced on the current RTL's layout.
- The partition's hold repair takes a pin at the end of a long wire where the setup slack is 150 ps or more, and a hold cell there can be far slower than the repair reckons: in run 25's first round one took 455.5 ps behind 251.5 ps of input slew, and the next round's sizing mended the path. The partition's rounds report after a full update of the timer; after legalization the first round reads setup -89.30 ps and hold -35.17 ps, with its split clock leaves' and hold cells' nets not yet extracted (run 27). The top's ECO rounds report the session's incremental update, which read -1,335.3 ps of setup after the first round's hold cells in run 26.
- The partition's ECO rounds share their opening and close (`flow/part/eco_open.tcl`), but its constraint and parasitic setup still repeats seven lines of `flow/part/global_route.tcl`, whose change would build the partition again from its global route; it waits for the next build from synthesis.
- Figures that rest on the SRAM's typical-only Liberty view, such as the drain's read path, are estimates.
