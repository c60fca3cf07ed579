# Colorado-TXG

Colorado-TXG is the RDMA transmit gather engine of the DPU. It takes gather descriptors, reads each packet's payload from host memory (over PCIe) or from the accelerator's HBM, and sends the packets, in order within each of 32 send queues, on four 256-bit AXI4-Stream ports, one for each 200G port. It is built in ASAP7 at 1.0625 GHz as one hardened partition, `txg_part` (eight 256x128 SRAMs of staging), placed four times in mirrored pairs around a spine of standard cells in `txg_top`.

![txg_top after routing: the four partitions in mirrored pairs beside the spine](runs/txg_top_route.png)

The design is **not signed off**. Both levels are routed to GDS from the repository (run 12). The partition's whole sign-off run (runs 7, 9 and 12, one layout) is OPEN on hold at TT and FF (-37.1 ps at FF, 676 endpoints), setup (-40.1 ps at SS, 4 endpoints), clock slew, port-register skew, 33 slew pins and one router marker. The top's whole sign-off run on run 12's layout (run 13, recorded in `runs/signoff.csv`) passes 24 checks, DRC, LVS (metal traced to pins), IR drop (1.64%), crossings and routing among them, and is OPEN on setup (-45.0 ps at SS), hold (-19.5 ps at FF), 40 slew pins, port-register skew (94.2 ps against 47), the bench stream rate (0.855 against 0.9) and the partition's level. Flat across both levels, setup is -50.1 ps at SS and hold -38.1 ps at FF (run 12), and insertion delay 757.5 ps and skew 189.7 ps at SS (run 13). Timing ECOs on both levels' routed databases (runs 9, 11 and 13) are not used yet: routing every net again lengthened the long wires, and the partition's ECO, made incremental in run 13, fixes hold before routing but left its router with 610 markers. The open items are listed below and in `signoff/pending`.

**RTL freeze** is declared at commit `c77f0c8`, the last change to `rtl/`: the netlist that it gives sets the partition's outline (the plan, section "Partition outline"). After freeze, an RTL change needs a reason from a report, a review or a failing test.

![txg_part after routing: the SRAM rows north and south, the spine side to the west](runs/txg_part_route.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Stream rate, 512 B packets, beats of different IDs interleaved | at least 0.9 beats a cycle | 0.878 (miss); 0.855 in sign-off's bench run | bench `+test=workload`, runs 4, 5 and 7 |
| Stream rate, each two-beat burst returned whole | 0.9 beats a cycle | 0.779 (miss); 0.746 in sign-off's bench run | bench `+test=whole_burst`, runs 4 and 7 |
| Stream rate at 40, 48 and 64 tags | 0.9 at every count | 0.878, 0.882, 0.850 (miss) | `make tag-count`, run 5 |
| Every half-beat written to staging by edge 6 after its R handshake | edge 6 | 167 of every 1000 halves later, the worst at edge 13 (miss) | `make read-path`, runs 2 and 4 |
| Core clock, partition | 941.18 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps | sign-off, extracted: setup -40.1 ps at SS (4 endpoints), hold +5.7 ps at SS, -18.5 ps at TT (60 endpoints) and -37.1 ps at FF (676) (miss) | runs 7 and 9 |
| Core clock, top | as above | sign-off, extracted: setup -45.0 ps at SS (99 endpoints) and -43.0 ps on one stream output, hold passes at SS, -3.3 ps at TT (3 endpoints) and -19.5 ps at FF (27) (miss); run 10: setup -59.9 ps, hold -24.2 ps at FF (286); flat across both levels (run 12, `make flat-timing`): setup -50.1 ps at SS (118 endpoints), hold -38.1 ps at FF (2,509, inside the partitions) (miss); run 10 flat: setup -168.8 ps | runs 10 and 12 |
| Partition cells | 52,000 planned (26,000 in the requirements' estimate) | 39,910 after synthesis, 47,748 placed with tree and repair buffers, 9,203 flops, 40 tags | run 7 |
| Spine cells | 28,000 planned (14,000 in the requirements' estimate) | 29,139 after synthesis, 11,448 flops | run 3 |
| Partition utilization | 54% | 57.9% routed (sign-off's figure, macros counted), outline 131.328 x 259.2 um | run 7 |
| Scan chains per partition | eight of at most 1,200 flops | eight of 1,151 | run 3 |
| SLVT share | at most 32% of cells | 8.63% of 245,619 standard cells, flat (pass) | run 13 on run 12's layouts, `make clock-report` |
| Insertion delay | at most 600 ps, flat | 757.5 ps at SS (miss), 578.8 at TT, 479.7 at FF, flat; partition alone 317 ps mean at SS; the top reaches the partition clock pins at 272 to 313 ps at SS (final stage, run 12); run 10: 778.5 ps at SS | run 13 on run 12's layouts, `make clock-report` |
| Skew | at most 100 ps, flat | flat over 48,178 register and 32 SRAM clock pins: 189.7 ps at SS, 143.2 at TT, 118.6 at FF (miss); partition alone 129 ps; run 10: 173.3 ps at SS | run 13 on run 12's layouts, `make clock-report` |
| Port clock latency, hold-buffer area | within 25 ps; under 10% | each partition within -9.0 to +5.2 ps of its budget (pass); hold buffers 5.77% of the cell area (pass) | run 13 on run 12's layouts, `make clock-report` |
| Static IR drop | 1% in the partition, 2% at the top | partition 0.43% (3.0 mV), fed at its M6 pins; top 1.53% on VDD (10.7 mV worst) and 1.64% on VSS (11.5 mV) from bumps at a 50 um pitch, with M7 straps in VDD/VSS pairs and M8 and M9 2 um wide (pass); run 10, with the thinner grid: 8.04% and 5.91% | runs 7 and 12 |
| Power | | partition 70.1 mW at TT on the bench's workload, 52.2 mW of it in the SRAMs | run 7 |
| Channels between partitions | at most 12 um | 10.8 um, die 336.960 x 537.840 um | runs 3 and 9 |
| Scan shift simulation | a shift through every chain on the final netlist | partition: pass, 8 chains (run 7); top: pass, 44 chains with 48,264 scan flops on run 12's netlists (`make scan-shift-part`, `make scan-shift-top`) | runs 7 and 13 |
| Four-state reset simulation | no control output unknown after reset | pass | `make reset-x`, run 5 |
| Bench and mutants | every run passes, 26 of 30 and 14 of 20 mutants caught | 11 runs pass; mutants 26 of 30 at the partition in sign-off (86.7%) | runs 5 and 7 |

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at the top and `--only lock,design,bench,coverage` at the partition, the partition's flow through global placement with the floorplan and scan check (and that check on a design with one SRAM turned over, where it must fail), the top's synthesis, `signoff run --early` at both levels, the four-state reset simulation and the tag-count runs. It takes about 11 minutes on 15 cores.

Other targets: `make bench` (lock, design and bench at both levels), `make model` (the Murphi models, outside CI, needs Debian's `rumur`), `make part-place` and `make top-place` (each level through global placement; results in `build/part/` and `build/top/`), `make part-cts`, `make part-route`, `make part-eco` (the timing ECO on the routed partition: clock nets split, slew and setup repaired by sizing, hold cells at the load pins at SS and FF, and only the new and changed cells' nets routed again; its result is not used yet), `make part-final` (filler, netlist, SPEF and GDS in `build/part/final/`, from the detailed route; `PART_FINAL_FROM=eco` starts it from the ECO's route instead) and `make part-views` (Liberty at SS, TT and FF, one corner a session, and the abstract), `make top-cts`, `make top-global-route`, `make top-eco` and `make top-eco-route` (the top's timing ECO on its routed database and the route of every net after it), `make top-final` (from the detailed route; `TOP_FINAL_FROM=eco_route` starts it from the ECO's route instead) and `make top-gds`. `make signoff` builds both levels to GDS and runs the whole sign-off of each, flat timing, the clock report and the scan shift simulations; it has not been run from a clean checkout to its end, though each of its stages has run (runs 7, 9 and 10, and run 12, which rebuilt both levels with make from an empty build folder; the whole sign-off runs, flat timing, clock report and scan shift of runs 12 and 13 ran on that build).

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
- The partition's whole sign-off run (runs 7, 9 and 12, one layout; run 9 recorded) passes equivalence, gate-level simulation, crossings, DRC, LVS (metal traced to the cells' pins: the kit has no LVS deck), the grid, IR drop, power, placement, macros and the record, and fails on: hold at TT (-18.5 ps, 60 endpoints) and FF (-37.1 ps, 676), since the flow repairs hold at SS only; setup at SS (-40.1 ps, 4 endpoints, write selects to the far banks' write data); clock slew at TT (94 ps against 60, 149 pins on the tag table's read clocks); port-register skew (95 ps against 47 ps, 21 of 4,989 port registers, in the staging entries); 33 data pins over the 320 ps slew limit; and one M2 spacing marker beside bank 1's SRAM.
- The partition's timing ECO (`make part-eco`) splits 47 clock nets by place, repairs slew and setup on extracted parasitics by sizing alone, and puts in hold cells at SS and FF, each beside the one pin that it drives. Runs 9 and 11 then routed every net again from a new global route, which lengthened the long wires (run 11: setup -186 ps, 463 slew pins). Since run 13 the ECO is incremental: only the new and changed cells move and only their nets are routed again, and hold cells may stand at pins behind long wires where the setup slack is 150 ps or more. Before routing it reads setup +3.9 ps and hold +8.0 ps at SS and FF. Its detailed route stopped at 959 markers, and at 610 once the clock nets that it routes again lost their double-spacing rule: the router does not clear the markers beside the rails and the clock wires that it kept, around the cells that the ECO legalized (run 13). The final stage starts from the detailed route (`PART_FINAL_FROM=eco` starts it from the ECO).
- The partition's clock spreads over 129 ps (sign-off's skew figure) against 100 ps. The registers lie within 71 ps of each other at placement, but the SRAMs come up to 37 ps after the latest register. Hold repair at FF before routing was tried in runs 12 and 13 and is not used: its cells land ahead of the write data bus's four-bank fanout, and setup fell to -110 to -354 ps at global route.
- Insertion delay and skew miss flat (`make clock-report` on run 12's layouts, run 13): 757.5 ps and 189.7 ps at SS against 600 and 100, and skew 143.2 ps at TT and 118.6 ps at FF. The latest pins are the spine's, which the top balances to the partitions' registers, and the partition's own tree takes about 317 ps against the plan's 250. Port clock latency, hold-buffer area (5.77%) and the SLVT share (8.63%) pass.
- The top's whole sign-off run on run 12's layout (run 13, `build/signoff/txg_top`, recorded in `runs/signoff.csv`) passes 24 checks, among them DRC (no marker), routing, LVS (metal traced to pins), IR drop (1.53% on VDD, 1.64% on VSS), crossings, structure, power, bench, coverage and mutants. It is OPEN on setup (-45.0 ps at SS, 99 endpoints, and -43.0 ps on the stream output `tx0_tkeep[3]` behind three hold buffers), hold (-3.3 ps at TT, -19.5 ps at FF, 27 endpoints, scan hops in the device queues), 40 slew pins at SS, port-register skew (94.2 ps at SS against 47), the bench stream rate (0.855 against 0.9) and the partition's level. `make scan-shift-top` passes on its netlist (44 chains).
- The top's timing ECO (`make top-eco top-eco-route`, run 11's script) was routed on run 12's layout in run 13: no marker, but setup -65.0 ps at SS (the `tx0_tkeep[3]` output, whose partition pin then drove 46 fF of new wire) and hold -16.9 ps at FF, since it routes every net again. The top's final stage starts from the detailed route.
- Flat timing (`make flat-timing`) on both levels' run-12 sign-off netlists and parasitics fails on setup (-50.1 ps at SS, 118 endpoints; run 10: -168.8 ps) and on hold at FF (-38.1 ps, 2,509 endpoints inside the partitions). Its parasitics item passes and counts the drivers that have no load (the trees' `clkload` dummy-load cells and 7 unread input ports) apart. `make flat-timing-bad-parasitics` drops one loaded net from the top's SPEF and must fail on exactly that net, which it does.
- Coverage is 100% of lines and branches at both levels and runs in CI.
- The locked planned sizes (52,000 cells for the partition and 28,000 for the top) are twice the requirements' estimates (26,000 and 14,000). The design is sized against the locked figures, which synthesis meets (39,207 and 29,139), and `NUM_TAGS` is 40 so that the partition's flops fit eight scan chains of 1,200.
- Figures that rest on the SRAM's typical-only Liberty view, such as the drain's read path, are estimates.
