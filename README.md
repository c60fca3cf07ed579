# Colorado-TXG

Colorado-TXG is the RDMA transmit gather engine of the DPU. It takes gather descriptors, reads each packet's payload from host memory (over PCIe) or from the accelerator's HBM, and sends the packets, in order within each of 32 send queues, on four 256-bit AXI4-Stream ports, one for each 200G port. It is built in ASAP7 at 1.0625 GHz as one hardened partition, `txg_part` (eight 256x128 SRAMs of staging), placed four times in mirrored pairs around a spine of standard cells in `txg_top`.

![txg_top after routing: the four partitions in mirrored pairs beside the spine](runs/txg_top_route.png)

The design is **not signed off** as a whole. The partition is signed off: its whole sign-off run on run 18's layout (recorded in `runs/signoff.csv`) ends `SIGNOFF PASS txg_part` with 27 checks passed, setup +1.1 ps at SS and hold +2.3 ps at FF among them. The top's whole sign-off run 22, on run 18's partition views after five ECO rounds on the routed top (recorded in `runs/signoff.csv`), ends `SIGNOFF OPEN txg_top`, not signed off, with 28 checks passed and one open: the bench's stream rate (0.855 beats a cycle against 0.9), which needs an architecture change (first open item). Slack (setup +3.56 ps at SS, hold +9.1 ps at FF), electrical, clocks (port-register skew 29.7 ps at most against 47.1, clock slew 35.9 ps against 60), DRC, routing, LVS, IR drop and mutants pass there. Flat across both levels (run 22), timing passes in both modes at SS and FF (setup +1.15 ps, hold +5.91 ps) and the clock report passes (insertion 577.1 ps at SS, skew 85.4 ps at most). Runs 19 to 21 had missed on the top's clocks: hold at FF and clock slew in run 19, then port-register skew at the latest registers (records "Run 19" to "Run 21"). The open items are listed below and in `signoff/pending`.

**RTL freeze** is declared at commit `c77f0c8`, the last change to `rtl/`: the netlist that it gives sets the partition's outline (the plan, section "Partition outline"). After freeze, an RTL change needs a reason from a report, a review or a failing test.

![txg_part after routing: the SRAM rows north and south, the spine side to the west](runs/txg_part_route.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Stream rate, 512 B packets, beats of different IDs interleaved | at least 0.9 beats a cycle | 0.878 (miss); 0.855 in sign-off's bench run | bench `+test=workload`, runs 4, 5 and 7 |
| Stream rate, each two-beat burst returned whole | 0.9 beats a cycle | 0.779 (miss); 0.746 in sign-off's bench run | bench `+test=whole_burst`, runs 4 and 7 |
| Stream rate at 40, 48 and 64 tags | 0.9 at every count | 0.878, 0.882, 0.850 (miss) | `make tag-count`, run 5 |
| Every half-beat written to staging by edge 6 after its R handshake | edge 6 | 167 of every 1000 halves later, the worst at edge 13 (miss) | `make read-path`, runs 2 and 4 |
| Core clock, partition | 941.18 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps | sign-off, extracted, on run 18's layout (SLVT tree, two ECO rounds, then setup and slew swaps to SLVT): setup +1.1 ps at SS, +124.1 at TT, +182.1 at FF; hold +19.4 ps at SS, +11.0 at TT, +2.3 at FF (pass; whole run SIGNOFF PASS); run 15 on the LVT tree: setup +13.3 ps, hold +2.0 ps at FF (pass) | runs 15 and 18 |
| Core clock, top | as above | whole sign-off run 22 (recorded; five ECO rounds, the partitions' branch rebalanced, the late leaves behind a driver of their own, late port registers on a nearer leaf, the long clock wire ahead of those leaves under the tree's rule of double spacing, flavour swaps): setup +3.56 ps at SS, +96.3 at TT, +143.1 at FF; hold +26.4 ps at SS, +15.8 at TT, +9.1 at FF (pass); flat across both levels: setup +1.15 ps at SS (inside the partitions), hold +5.91 ps at FF (pass). Run 21: setup +0.48 ps at SS, hold +5.5 ps at FF; run 19 (recorded): hold -16.4 ps at FF | runs 19 to 22 |
| Partition cells | 52,000 planned (26,000 in the requirements' estimate) | 39,910 after synthesis, 53,381 placed with tree, repair and hold cells after two ECO rounds (47,748 before them), 9,203 flops, 40 tags | runs 7 and 15 |
| Spine cells | 28,000 planned (14,000 in the requirements' estimate) | 29,139 after synthesis, 11,448 flops | run 3 |
| Partition utilization | 54% | 59.2% routed after two ECO rounds (sign-off's figure, macros counted; 57.9% without the ECO), outline 131.328 x 259.2 um | runs 7 and 15 |
| Scan chains per partition | eight of at most 1,200 flops | eight of 1,151 | run 3 |
| SLVT share | at most 32% of cells | 11.25% of 262,587 standard cells, flat (pass) | run 22, `make clock-report` |
| Insertion delay | at most 600 ps, flat | 577.1 ps at SS (pass), 455.2 at TT, 392.3 at FF, flat, at a partition's staging register at SS and TT and an SRAM clock pin at FF; run 21: 576.2 ps at SS; run 19: 588.9 ps; run 16: 682.5 ps | run 22, `make clock-report` |
| Skew | at most 100 ps, flat | flat over 48,178 register and 32 SRAM clock pins: 85.4 ps at SS, 73.4 at TT, 75.3 at FF (pass), to `u_spine.opening[1]` at SS and a register file counter at TT and FF; run 21: 78.6, 84.4 and 91.0 ps; run 19: 91.7, 103.6 and 112.7 ps | run 22, `make clock-report` |
| Port clock latency, hold-buffer area | within 25 ps; under 10% | each partition within -9.7 to +5.3 ps of its budget (pass); hold buffers 3.58% of the cell area (pass) | run 22, `make clock-report` |
| Static IR drop | 1% in the partition, 2% at the top | partition 0.47% (3.3 mV), fed at its M6 pins (run 18; run 15: 0.43%); top 1.57% on VDD (11.0 mV worst) and 1.75% on VSS (12.3 mV) from bumps at a 50 um pitch, with M7 straps in VDD/VSS pairs and M8 and M9 2 um wide (pass, runs 19 and 20; run 16: 1.53% and 1.69%); run 10, with the thinner grid: 8.04% and 5.91% | runs 16, 18, 19 and 20 |
| Power | | partition 72.0 mW at TT on the bench's workload in sign-off (run 18; run 16: 70.4 mW); 52.2 mW of run 7's 70.1 mW was in the SRAMs | runs 7 and 18 |
| Channels between partitions | at most 12 um | 10.8 um, die 336.960 x 537.840 um | runs 3 and 9 |
| Scan shift simulation | a shift through every chain on the final netlist | partition: pass, 8 chains of up to 1,151 flops, on run 18's sign-off netlist (`make scan-shift-part`, run 19); top: pass on run 22's sign-off netlist, 44 chains with all 48,264 scan flops, 1,478 shift cycles in 569 s beside the flat sessions (`make scan-shift-top`; on runs 19 to 21's netlists too, 922 s on an idle machine, after it had run past its old 1,200 s time-out under load in run 19) | runs 19 to 22 |
| Four-state reset simulation | no control output unknown after reset | pass | `make reset-x`, run 5 |
| Bench and mutants | every run passes, 26 of 30 and 14 of 20 mutants caught | 11 runs pass; mutants 27 of 30 (19 of 20 control) at the partition and 27 of 30 (18 of 20) at the top, in both levels' whole runs 16 with the testbench at this commit. The plan (section "Verification") gives why the others live. | runs 5, 7, 15 and 16 |

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at the top and `--only lock,design,bench,coverage` at the partition, the partition's flow through global placement with the floorplan and scan check (and that check on a design with one SRAM turned over, where it must fail), the top's synthesis, `signoff run --early` at both levels, the four-state reset simulation and the tag-count runs. It takes about 11 minutes on 15 cores.

Other targets: `make bench` (lock, design and bench at both levels), `make model` (the Murphi models, outside CI, needs Debian's `rumur`), `make part-place` and `make top-place` (each level through global placement; results in `build/part/` and `build/top/`), `make part-cts`, `make part-route`, `make part-eco` (the timing ECO's first round on the routed partition: clock nets split, slew repaired by resizing drivers and setup by sizing, hold cells at the load pins at SS and FF, only the new and changed cells legalized, and every net routed again along the kept guides), `make part-eco2` (the second round, from the first round's route, with no clock split of its own), `make part-final` (swaps to SLVT on the second round's route of cells on setup misses and of drivers of nets over the slew limit, then filler, netlist, SPEF and GDS in `build/part/final/`; `PART_FINAL_FROM=detail_route` starts it from the detailed route instead) and `make part-views` (Liberty at SS, TT and FF, one corner a session, and the abstract), `make top-cts`, `make top-global-route`, `make top-eco` and `make top-eco-route` (the first round of the top's incremental timing ECO on its routed database and the route of every net along the kept guides), `make top-eco2` and `make top-eco2-route` (the second round, from the first round's route: registers whose clock pin sees more than 60 ps of slew move toward their leaf buffer, hold buffers on setup misses whose endpoints keep 10 ps of hold without them come out, clock gates whose enable misses setup take the SLVT flavour, then the first round's repairs, with hold cells only where the setup slack also covers the cell's own delay), `make top-vt-swap` (flavour swaps on the second round's route, which keep every wire: the skew trim's buffers ahead of clock gates whose enable misses setup to RVT, cells on setup misses and drivers of nets over the slew limit to SLVT), `make top-eco3`, `make top-eco3-route` and `make top-vt-swap3` (a third round from the flavour swaps, its route, and the same swaps on it; from this round on, the latest port register's leaf buffers, where a long wire makes them late, get a driver of their own at their centre, and registers whose clock pin sees more than 60 ps of slew stay in place behind a clock buffer of their own at their centre), `make top-eco4`, `make top-eco4-route` and `make top-vt-swap4` (a fourth round from those swaps, its route, and the swaps on it; from this round on, a port register more than 40 ps after the mean at SS takes its clock from the nearest leaf within 30 um that comes within 20 ps of the mean and hangs below the same clock gate or port), `make top-final` (from `vt_swap4`; `TOP_FINAL_FROM=detail_route`, `eco_route`, `eco2_route`, `vt_swap`, `eco3_route`, `vt_swap3` or `eco4_route` starts it from an earlier stage) and `make top-gds`. `make signoff` builds both levels to GDS and runs the whole sign-off of each, flat timing, the clock report and the scan shift simulations; it has not been run from a clean checkout to its end (see the open items).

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

## Open items

The full list, with figures, is `signoff/pending`. In short:

- The stream rate is 0.878 beats a cycle against 0.9, and 0.779 with whole two-beat bursts. The spine takes a beat only with two halves ahead of it so that every half can be written by edge 6, and that rule costs about one cycle of `rready` in nine (record "Run 4: stream rate against the edge-6 bound").
- The edge-6 bound itself is missed under bank conflicts: the read-path test (`make read-path`, which fails: 167 of every 1000 halves are late, the worst at edge 13), the staging unit bench (`tests/unit/staging/run.sh`, which fails) and the pipeline model (`make model`, whose deadline run is kept as one that must fail) all show it. These tests stay outside CI as listed misses. Both misses need a shorter write path, which is an architecture change for review.
- The partition's whole sign-off run on run 18's layout (`signoff run signoff/txg_part.toml -j 6 --record`, recorded, 1,380 s) ends SIGNOFF PASS with 27 checks passed: slack at every corner and mode (setup +1.1 ps at SS, hold +19.4 / +11.0 / +2.3 ps at SS / TT / FF), electrical (no pin over the slew limit, the worst 319.1 ps at SS), clocks (clock slew 52.0 ps at TT, port-register skew 40.6 ps), routing, DRC, LVS (metal traced to the cells' pins: the kit has no LVS deck), equivalence, gate-level simulation, crossings, IR drop (0.47%), power, bench, coverage and mutants (27 of 30, 19 of 20 control). Its first run on that layout (run 18a) missed setup by 2.2 ps at SS on 11 tag table registers; the partition's last stage now also swaps cells on setup misses to SLVT, which keeps every wire, and took five buffers. Run 15's layout, on the LVT tree, had passed too (runs 15 and 16).
- The partition's timing ECO runs in two rounds on its routed database (`make part-eco`, `make part-eco2`): the first, from the detailed route, splits clock nets by place; each round repairs slew by resizing drivers and setup by sizing on the extracted parasitics of the route before it, puts in hold cells at SS and FF at the pins that they drive, legalizes only the new and changed cells and routes every net again along the kept guides. A second round must not split clocks of its own: in run 14's trial its split moved one tag's read clock by 70 ps once routed. A last stage (`flow/part/slew_swap.tcl`) swaps the drivers of nets still over the slew limit to their SLVT flavour, which keeps every wire, and the final stage starts from it (`PART_FINAL_FROM=detail_route`, `eco` or `eco2` starts it from an earlier stage).
- The clock report passes flat on run 22's sign-off netlists (`make clock-report`): insertion 577.1 ps at SS and skew 85.4 / 73.4 / 75.3 ps at SS / TT / FF. In run 19 eleven spine leaves behind a long resizer wire came 40 to 65 ps late (skew 103.6 and 112.7 ps at TT and FF, miss); the third ECO round put a driver of their own at their centre, and the fifth put the 133 um clock wire ahead of that driver under the tree's rule of double spacing. The tree stage still balances the partitions' branch on placement estimates and by the view's latest register, and its skew trim leaves the reset synchronisers out; the ECO rounds and `make top-branch-swap` mend that on extracted parasitics (records "Run 19" to "Run 22"). The tree stage's own fixes are on the branch `cts-balance`, not yet built, since they rebuild the top from its tree.
- The top's whole sign-off run 22 (recorded in `runs/signoff.csv`, 1,734 s) ends SIGNOFF OPEN, not signed off, with 28 checks passed and only the bench stream rate open (goals; see the first item). Clocks pass for the first time at the top: port-register skew 23.6 / 27.5 / 29.7 ps at SS / TT / FF against 47.1, no port register over, clock slew 35.9 ps at TT against 60. Slack passes (setup +3.56 ps at SS, hold +9.1 ps at FF), and electrical (no pin over the slew limit), DRC, routing, LVS, IR drop (1.57% on VDD, 1.75% on VSS) and mutants (27 of 30, 18 of 20 control) pass. Run 21 had missed the port skew (49.4 / 52.2 / 55.5 ps) on the registers of eleven leaves behind a 133 um M5 clock wire that had no non-default rule and coupled 78% of its capacitance to data wires beside it (215 ps of slew at SS). The fifth ECO round gives such a wire the tree stage's rule of double spacing and repairs setup and hold on a copy of the extraction with that wire's coupling cut; routed, the wire kept 52% of its capacitance coupled, against the model's 33%, and the latest register came 29.7 ps after the mean at SS (record "Run 22: the long clock wire ahead of the late leaves under the tree's rule"). Sign-off's routing item holds ruled nets to the LEF's spacing, not to their rule's, as it notes.
- A cell on a stream port's wire joins the port's column before every legalization at the top (`join_port_chains`): in runs 12 and 13 a hold buffer on `tx0_tkeep[3]` had gone 132 um away, to the far side of a partition, and that output missed setup by 43 ps.
- Flat timing (`make flat-timing`) passes on both levels' run-22 sign-off netlists and parasitics in every session: setup +1.15 ps at SS (inside the partitions, a staging register to an SRAM's write data), hold +5.91 ps at FF (run 21: +0.48 and +5.52 ps; run 19: hold -16.38 ps at FF), nothing misses. Its parasitics item, and the clock report, count the SPEF reader's warnings and fail on any (0 here): run 18's extraction named clock nets after their drivers, and the reader gave 4,390 warnings on their nodes (the item then failed on that extraction, as it must). `make flat-timing-bad-parasitics` drops one loaded net from the top's SPEF and must fail on exactly that net, which it did on run 22's parasitics (net `_00000_`, a descriptor queue's `head_valid` output; runs 15 and 20 before).
- `make signoff` builds both levels to GDS and runs the whole sign-off of each, flat timing, the clock report and the scan shift simulations. It has not been run from a clean checkout to its end: on this machine it takes about twelve hours (the partition with its ECO rounds about three; the top about eight, with five ECO rounds whose routes take 95 to 110 minutes each; the sign-off runs and project checks about one), longer than a working session. Runs 18 and 19 ran it from an empty build folder in pieces, and it goes on from the stages kept in the build folder; the clock report sessions of runs 19 to 22 ran side by side outside make's lock, with the commands that make gives them, and make then judged them. In runs 20 to 22 the top's earlier ECO rounds were not rerun after changes to `flow/top/eco.tcl` that leave what they do as it was: their sums were taken again and their outputs marked up to date. Run 21 found that a loop counter in that script had overwritten the round's name since the third round came in (run 17), so that every round ran the steps meant from the third round on; the script now runs them in every round, as they ran (record "Run 21").
- Coverage is 100% of lines and branches at both levels and runs in CI.
- The locked planned sizes (52,000 cells for the partition and 28,000 for the top) are twice the requirements' estimates (26,000 and 14,000). The design is sized against the locked figures, which synthesis meets (39,207 and 29,139), and `NUM_TAGS` is 40 so that the partition's flops fit eight scan chains of 1,200.
- Figures that rest on the SRAM's typical-only Liberty view, such as the drain's read path, are estimates.
