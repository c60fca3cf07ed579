# Colorado-TXG

Colorado-TXG is the RDMA transmit gather engine of the DPU. It takes gather descriptors, reads each packet's payload from host memory (over PCIe) or from the accelerator's HBM, and sends the packets, in order within each of 32 send queues, on four 256-bit AXI4-Stream ports, one for each 200G port. It is built in ASAP7 at 1.0625 GHz as one hardened partition, `txg_part` (eight 256x128 SRAMs of staging), placed four times in mirrored pairs around a spine of standard cells in `txg_top`.

![txg_top after routing: the four partitions in mirrored pairs beside the spine](runs/txg_top_route.png)

The design is **not signed off**. Both levels are routed to GDS from the repository (run 14), each through a timing ECO on its routed database that routes every net again along the guides that the database keeps. The partition's whole sign-off run (run 14, recorded in `runs/signoff.csv`) passes 23 checks, DRC, LVS (metal traced to pins), IR drop and crossings among them; routing (no marker) and clocks (clock slew and port-register skew) pass every item and failed only on pending rows with nothing left under them, which are removed. It is open on setup (-31.9 ps at SS, 5 endpoints), hold (-7.2 ps at SS, -17.4 ps at TT, -21.6 ps at FF, 89 endpoints) and 38 slew pins at SS and 31 at FF. The top, rebuilt on that partition's views, passes 24 checks in its whole sign-off run (run 14, recorded), DRC, routing, LVS, IR drop (1.66%) and crossings among them, and clocks on every item (its stale pending row is removed); it is open on setup (-7.0 ps at SS, 15 endpoints), hold (-1.3 ps at FF, one endpoint), 2 slew pins (321.2 ps against 320), the bench stream rate (0.855 against 0.9) and the partition's level. Flat across both levels (run 14), setup is -7.0 ps at SS and hold -7.2 ps at SS and -21.6 ps at FF, inside the partitions, and insertion delay 641.2 ps and skew 127.0 ps at SS against 600 and 100 (TT and FF pass). A second ECO round for the partition (`make part-eco2`, with slew repaired by sizing on the extracted wire) is in the flow and was routed once as an experiment, but is not yet the partition's final layout, so the top has not been built on it. The open items are listed below and in `signoff/pending`.

**RTL freeze** is declared at commit `c77f0c8`, the last change to `rtl/`: the netlist that it gives sets the partition's outline (the plan, section "Partition outline"). After freeze, an RTL change needs a reason from a report, a review or a failing test.

![txg_part after routing: the SRAM rows north and south, the spine side to the west](runs/txg_part_route.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Stream rate, 512 B packets, beats of different IDs interleaved | at least 0.9 beats a cycle | 0.878 (miss); 0.855 in sign-off's bench run | bench `+test=workload`, runs 4, 5 and 7 |
| Stream rate, each two-beat burst returned whole | 0.9 beats a cycle | 0.779 (miss); 0.746 in sign-off's bench run | bench `+test=whole_burst`, runs 4 and 7 |
| Stream rate at 40, 48 and 64 tags | 0.9 at every count | 0.878, 0.882, 0.850 (miss) | `make tag-count`, run 5 |
| Every half-beat written to staging by edge 6 after its R handshake | edge 6 | 167 of every 1000 halves later, the worst at edge 13 (miss) | `make read-path`, runs 2 and 4 |
| Core clock, partition | 941.18 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps | sign-off, extracted, after the first ECO round: setup -31.9 ps at SS (5 endpoints), hold -7.2 ps at SS (6), -17.4 ps at TT (20) and -21.6 ps at FF (89) (miss); runs 7, 9 and 12 without the ECO: setup -40.1 ps, hold -37.1 ps at FF (676) | run 14 |
| Core clock, top | as above | sign-off, extracted: setup -7.0 ps at SS (15 endpoints), hold +15.2 ps at SS, +10.5 ps at TT and -1.3 ps at FF (1 endpoint) (miss); run 13 on run 12's layout: setup -45.0 ps, hold -19.5 ps at FF (27); flat across both levels (run 14, `make flat-timing`): setup -7.0 ps at SS (19 endpoints), hold -7.2 ps at SS (20) and -21.6 ps at FF (398, inside the partitions) (miss) | run 14 |
| Partition cells | 52,000 planned (26,000 in the requirements' estimate) | 39,910 after synthesis, 52,335 placed with tree, repair and hold cells after the first ECO round (47,748 before it), 9,203 flops, 40 tags | runs 7 and 14 |
| Spine cells | 28,000 planned (14,000 in the requirements' estimate) | 29,139 after synthesis, 11,448 flops | run 3 |
| Partition utilization | 54% | 58.9% routed after the first ECO round (sign-off's figure, macros counted; 57.9% without the ECO), outline 131.328 x 259.2 um | runs 7 and 14 |
| Scan chains per partition | eight of at most 1,200 flops | eight of 1,151 | run 3 |
| SLVT share | at most 32% of cells | 7.96% of 256,779 standard cells, flat (pass) | run 14, `make clock-report` |
| Insertion delay | at most 600 ps, flat | 641.2 ps at SS (miss), 491.8 at TT, 408.5 at FF, flat; partition alone 319 ps mean at SS; the top reaches the partition clock pins at 219.6 to 255.2 ps at SS (final stage); run 13 on run 12's layouts: 757.5 ps at SS | run 14, `make clock-report` |
| Skew | at most 100 ps, flat | flat over 48,178 register and 32 SRAM clock pins: 127.0 ps at SS (miss), 94.5 at TT, 79.6 at FF; partition alone 80.0 ps; run 13 on run 12's layouts: 189.7 ps at SS | run 14, `make clock-report` |
| Port clock latency, hold-buffer area | within 25 ps; under 10% | each partition within -7.9 to +8.0 ps of its budget (pass); hold buffers 4.44% of the cell area (pass) | run 14, `make clock-report` |
| Static IR drop | 1% in the partition, 2% at the top | partition 0.43% (3.0 mV), fed at its M6 pins; top 1.53% on VDD (10.7 mV worst) and 1.66% on VSS (11.6 mV) from bumps at a 50 um pitch, with M7 straps in VDD/VSS pairs and M8 and M9 2 um wide (pass); run 10, with the thinner grid: 8.04% and 5.91% | run 14 |
| Power | | partition 70.1 mW at TT on the bench's workload, 52.2 mW of it in the SRAMs | run 7 |
| Channels between partitions | at most 12 um | 10.8 um, die 336.960 x 537.840 um | runs 3 and 9 |
| Scan shift simulation | a shift through every chain on the final netlist | partition: pass, 8 chains of up to 1,151 flops; top: pass, 44 chains with 48,264 scan flops; both on run 14's netlists (`make scan-shift-part`, `make scan-shift-top`) | run 14 |
| Four-state reset simulation | no control output unknown after reset | pass | `make reset-x`, run 5 |
| Bench and mutants | every run passes, 26 of 30 and 14 of 20 mutants caught | 11 runs pass; mutants 26 of 30 at the partition in sign-off (86.7%) | runs 5 and 7 |

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at the top and `--only lock,design,bench,coverage` at the partition, the partition's flow through global placement with the floorplan and scan check (and that check on a design with one SRAM turned over, where it must fail), the top's synthesis, `signoff run --early` at both levels, the four-state reset simulation and the tag-count runs. It takes about 11 minutes on 15 cores.

Other targets: `make bench` (lock, design and bench at both levels), `make model` (the Murphi models, outside CI, needs Debian's `rumur`), `make part-place` and `make top-place` (each level through global placement; results in `build/part/` and `build/top/`), `make part-cts`, `make part-route`, `make part-eco` (the timing ECO's first round on the routed partition: clock nets split, slew repaired by resizing drivers and setup by sizing, hold cells at the load pins at SS and FF, only the new and changed cells legalized, and every net routed again along the kept guides), `make part-eco2` (a second round from the first round's route; not used yet), `make part-final` (filler, netlist, SPEF and GDS in `build/part/final/`, from the ECO's route; `PART_FINAL_FROM=detail_route` starts it from the detailed route instead) and `make part-views` (Liberty at SS, TT and FF, one corner a session, and the abstract), `make top-cts`, `make top-global-route`, `make top-eco` and `make top-eco-route` (the top's incremental timing ECO on its routed database and the route of every net along the kept guides), `make top-final` (from the ECO's route; `TOP_FINAL_FROM=detail_route` starts it from the detailed route instead) and `make top-gds`. `make signoff` builds both levels to GDS and runs the whole sign-off of each, flat timing, the clock report and the scan shift simulations; it has not been run from a clean checkout to its end, though each of its stages has run (run 12 rebuilt both levels with make from an empty build folder; run 14 rebuilt the top with make on the partition's ECO, and ran the whole sign-off of both levels, flat timing, the clock report and both scan shift simulations on that build).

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
- The partition's whole sign-off run on the first ECO round's layout (run 14, recorded) passes equivalence, gate-level simulation, crossings, DRC, LVS (metal traced to the cells' pins: the kit has no LVS deck), the grid, IR drop (0.43%), power, placement and macros; routing (no marker) and clocks pass every item and failed only on their stale pending rows, now removed: clock slew (51.4 ps at TT against 60) and port-register skew (39.5 ps against 47) pass since the ECO's clock splits. It is open on setup at SS (-31.9 ps, 5 endpoints, `host_rd_tag` into the staging entries' tag flops behind their hold cells), hold at SS (-7.2 ps, 6), TT (-17.4 ps, 20) and FF (-21.6 ps, 89: scan hops whose launching clock came out 30 ps earlier once its split leaf was routed), and slew (38 pins at SS on the write data bus's small buffers, 31 at FF on the scan enable's far pins).
- The partition's timing ECO (`make part-eco`) splits clock nets by place, repairs slew and setup by sizing on extracted parasitics, puts in hold cells at SS and FF at the pins that they drive, legalizes only the new and changed cells, and routes every net again along the guides that the database keeps, which ends with no marker (run 14). The final stage starts from it (`PART_FINAL_FROM=detail_route` starts it from the detailed route). Since run 14 the ECO runs in rounds (`make part-eco2` adds a second, from the first round's extracted route) and repairs slew by resizing drivers, since `repair_design` works on wire-load models in an ECO session and changed nothing. A second round, routed once (run 14, not used), passed setup and left 3 slew pins, but its clock split put a buffer on one tag's read clock, so hold fell to -73.5 ps at SS: a split belongs in the first round, or its nets need an estimate before the hold repair. The flow at this commit also sizes for slew in the first round, which no routed run has done yet.
- Insertion delay and skew miss flat at SS (`make clock-report`, run 14): 641.2 ps against 600 and 127.0 ps against 100, from the spine's host router read buffers (latest) to a partition's aligner registers (earliest); TT and FF pass. The partition's own tree takes about 319 ps against the plan's 250. Port clock latency, hold-buffer area (4.44%) and the SLVT share (7.96%) pass.
- The top, rebuilt in run 14 on the first ECO round's partition views, passes 24 checks in its whole sign-off run (`build/signoff/txg_top`, recorded in `runs/signoff.csv`), among them DRC (no marker on the 368 windows the deck ran on), routing, LVS (metal traced to pins), IR drop (1.53% on VDD, 1.66% on VSS), crossings, structure, power, bench, coverage and mutants; clocks passes every item (port-register skew 35.9 ps against 47) and failed only on its stale pending row, now removed. It is open on setup (-7.0 ps at SS, 15 endpoints, `host_rvalid` and `host_rid` to the host router's clock gate enables), hold (-1.3 ps at FF, one endpoint), 2 slew pins (321.2 ps against 320), the bench stream rate (0.855 against 0.9) and the partition's level. Its final stage starts from its own timing ECO (`make top-eco top-eco-route`), which is incremental like the partition's and routes every net along the kept guides (no marker). `make scan-shift-top` passes on run 14's netlists (44 chains), as does `make scan-shift-part` (8 chains).
- A cell on a stream port's wire joins the port's column before every legalization at the top (`join_port_chains`): in runs 12 and 13 a hold buffer on `tx0_tkeep[3]` had gone 132 um away, to the far side of a partition, and that output missed setup by 43 ps.
- Flat timing (`make flat-timing`) on both levels' run-14 sign-off netlists and parasitics fails on setup (-7.0 ps at SS, 19 endpoints, among them each partition's `write_select[3]` to bank 0 at -5.8 ps, which passes in the partition's own run) and on hold (-7.2 ps at SS, -21.6 ps at FF, 398 endpoints inside the partitions). Its parasitics item passes and counts the drivers that have no load (the trees' `clkload` dummy-load cells and 7 unread input ports) apart. `make flat-timing-bad-parasitics` drops one loaded net from the top's SPEF and must fail on exactly that net, which it does.
- The top of run 14 was built on the views of the partition's first ECO round as commit `23e7a8c` made it. At this commit the first round also sizes for slew, so `make` would build the partition's ECO again and then the top, in about three and a half hours.
- Coverage is 100% of lines and branches at both levels and runs in CI.
- The locked planned sizes (52,000 cells for the partition and 28,000 for the top) are twice the requirements' estimates (26,000 and 14,000). The design is sized against the locked figures, which synthesis meets (39,207 and 29,139), and `NUM_TAGS` is 40 so that the partition's flops fit eight scan chains of 1,200.
- Figures that rest on the SRAM's typical-only Liberty view, such as the drain's read path, are estimates.
