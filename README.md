# Colorado-TXG

Colorado-TXG is the RDMA transmit gather engine of the DPU. It takes gather descriptors, reads each packet's payload from host memory (over PCIe) or from the accelerator's HBM, and sends the packets, in order within each of 32 send queues, on four 256-bit AXI4-Stream ports, one for each 200G port. It is built in ASAP7 at 1.0625 GHz as one hardened partition, `txg_part` (eight 256x128 SRAMs of staging), placed four times in mirrored pairs around a spine of standard cells in `txg_top`.

![txg_top after routing: the four partitions in mirrored pairs beside the spine](runs/txg_top_route.png)

The design is **not signed off**. The partition is routed to GDS and has had three whole sign-off runs on the same layout (runs 7, 9 and 12, the last after the whole build was made again from the repository; run 9 is recorded in `runs/signoff.csv`), which fail on hold at TT and FF, 40 ps of setup at SS, clock slew and port-register skew, 33 slew pins and one router marker. Two rounds of timing ECO on its route (runs 9 and 11) route clean and fix the clock slew, but leave setup and slew worse, so neither is used. The top, with a spine of 53.568 um, is routed to GDS without a router marker and has had its first whole sign-off run (run 10): it fails on setup (-59.9 ps at SS) and hold (-24.2 ps at FF), 707 slew pins, IR drop inside a partition (8.0% against 2%), port-register skew, crossings and constant and unread ports not yet listed (now listed); its insertion delay is over the limit. The top's flow now has an ECO stage on its routed database (north pins, port registers' clocks, long wires, hold cells and a stronger grid above M6, run 11), whose figures are in that run's record but which has not been routed. Run 12 rebuilt the top with three of those fixes in the flow before routing: the clock and reset pins on M5 tracks, repeaters on wires over 120 um at placement, and the grid with straps up to M9. It routes with no marker, and its sign-off run (run 12, every check but the RTL-only ones that CI runs) passes IR drop (1.53% and 1.64%), structure and crossings, and brings setup to -45.0 ps at SS, hold to -19.5 ps at FF and the slew misses from 707 pins to 40; its final stage starts from the detailed route, without the ECO. The open items are listed below and in `signoff/pending`.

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
| SLVT share | at most 32% of cells | 8.31% of 240,605 standard cells, flat (pass) | run 10, `make clock-report` |
| Insertion delay | at most 600 ps, flat | 778.5 ps at SS, 600.8 at TT, 500.9 at FF, flat (miss); partition alone 317 ps mean at SS; the top reaches the partition clock pins at 307 to 337 ps | runs 7 and 10, `make clock-report` |
| Skew | at most 100 ps, flat | flat over 48,178 register and 32 SRAM clock pins: 173.3 ps at SS, 132.3 at TT, 115.3 at FF (miss); partition alone 129 ps | runs 7 and 10, `make clock-report` |
| Port clock latency, hold-buffer area | within 25 ps; under 10% | each partition within -11.8 to +1.0 ps of its budget (pass); hold buffers 5.58% of the cell area (pass) | run 10, `make clock-report` |
| Static IR drop | 1% in the partition, 2% at the top | partition 0.43% (3.0 mV), fed at its M6 pins; top 1.53% on VDD (10.7 mV worst) and 1.64% on VSS (11.5 mV) from bumps at a 50 um pitch, with M7 straps in VDD/VSS pairs and M8 and M9 2 um wide (pass); run 10, with the thinner grid: 8.04% and 5.91% | runs 7 and 12 |
| Power | | partition 70.1 mW at TT on the bench's workload, 52.2 mW of it in the SRAMs | run 7 |
| Channels between partitions | at most 12 um | 10.8 um, die 336.960 x 537.840 um | runs 3 and 9 |
| Scan shift simulation | a shift through every chain on the final netlist | partition: pass, 8 chains; top: pass, 44 chains with 48,264 scan flops (`make scan-shift-part`, `make scan-shift-top`) | runs 7 and 10 |
| Four-state reset simulation | no control output unknown after reset | pass | `make reset-x`, run 5 |
| Bench and mutants | every run passes, 26 of 30 and 14 of 20 mutants caught | 11 runs pass; mutants 26 of 30 at the partition in sign-off (86.7%) | runs 5 and 7 |

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at the top and `--only lock,design,bench,coverage` at the partition, the partition's flow through global placement with the floorplan and scan check (and that check on a design with one SRAM turned over, where it must fail), the top's synthesis, `signoff run --early` at both levels, the four-state reset simulation and the tag-count runs. It takes about 11 minutes on 15 cores.

Other targets: `make bench` (lock, design and bench at both levels), `make model` (the Murphi models, outside CI, needs Debian's `rumur`), `make part-place` and `make top-place` (each level through global placement; results in `build/part/` and `build/top/`), `make part-cts`, `make part-route`, `make part-eco` (the timing ECO on the routed partition: clock nets split, slew and setup repaired by sizing, hold cells at the load pins at SS and FF, every net routed again; it routes clean but leaves slew and setup worse, so its result is not used), `make part-final` (filler, netlist, SPEF and GDS in `build/part/final/`, from the detailed route) and `make part-views` (Liberty at SS, TT and FF, one corner a session, and the abstract), `make top-cts`, `make top-global-route`, `make top-eco` and `make top-eco-route` (the top's timing ECO on its routed database and the route of every net after it), `make top-final` (from the detailed route; `TOP_FINAL_FROM=eco_route` starts it from the ECO's route instead) and `make top-gds`. `make signoff` builds both levels to GDS and runs the whole sign-off of each, flat timing, the clock report and the scan shift simulations; it has not been run from a clean checkout to its end, though each of its stages has run (runs 7, 9 and 10).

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
- The partition's whole sign-off run (runs 7 and 9, one layout) passes equivalence, gate-level simulation, crossings, DRC, LVS (metal traced to the cells' pins: the kit has no LVS deck), the grid, IR drop, power, placement, macros and the record, and fails on: hold at TT (-18.5 ps, 60 endpoints) and FF (-37.1 ps, 676), since the flow repaired hold at SS only; setup at SS (-40.1 ps, 4 endpoints, write selects to the far banks' write data); clock slew at TT (94 ps against 60, 149 pins on the tag table's read clocks); port-register skew (95 ps against 47 ps, 21 of 4,989 port registers, in the staging entries); 33 data pins over the 320 ps slew limit; and one M2 spacing marker beside bank 1's SRAM.
- The timing ECO (`make part-eco`) splits 47 clock nets by place, repairs slew and setup on extracted parasitics, puts hold cells in at SS and FF, and routes every net again (72 to 76 minutes, no marker). In run 9 the resizer placed the hold cells on loaded nets whose parasitics it did not have, and setup failed by 477 ps. In run 11 each hold cell stands beside the one pin that it drives, and setup is repaired by sizing alone: the sign-off run clears clock slew and routing and brings port skew to 59 ps, but setup fails by 186 ps (191 endpoints), FF hold by 29 ps and slew on 463 pins, from hold cells behind long wires and a route 4% longer. The final stage still starts from the detailed route.
- The partition's clock spreads over 129 ps (sign-off's skew figure) against 100 ps. The registers lie within 71 ps of each other at placement, but the SRAMs come up to 37 ps after the latest register.
- Insertion delay and skew miss flat (`make clock-report`, run 10): 778.5 ps and 173.3 ps at SS against 600 and 100. The latest pins are the spine's, which the top balances to the partitions' registers, and the partition's own tree takes about 317 ps against the plan's 250. Port clock latency, hold-buffer area (5.58%) and the SLVT share (8.31%) pass.
- The top's detailed route on the 39.744 um spine did not converge (57,489 markers after its first pass, run 9): the fences, sized for 50% of their area in cells, held 67 to 71% after the tree, repair and global route, and the global router ran without the platform's capacity reduction, so it showed no overflow. With the spine at 53.568 um, fences sized for 45% and M2 to M5 reduced by 0.25, global route has no overflow and the detailed route converges to no marker in 19 passes (runs 9 and 10).
- The top's whole sign-off run (run 10) passes equivalence, gate-level simulation, bench, power, grid, LVS (metal traced to pins), placement, macros, corners, parasitics and clock slew, and fails on setup and hold, 707 slew pins at SS, IR drop (8.04% on VDD, the worst inside `u_part1`, whose M6 grid is fed only from the top's M7 straps), port-register skew (59.6 ps against 47), 82 crossings without a `[[crossing]]` entry, and 36 constant outputs and 7 unread inputs without an `[[allow]]` entry. The crossings and ports are now listed with their reasons in `signoff/txg_top.toml`, and `signoff run --only crossings,structure` on run 10's layout passes both checks. DRC finds 4 M5 spacing markers at the `core_clk` and `core_rst_n` pins on the north edge; routing (no marker) and mutants pass.
- Run 12 rebuilt the top with the clock and reset pins on M5 tracks, repeaters on wires over 120 um and the grid up to M9, and routed it with no marker. Its sign-off run (`build/signoff/txg_top`, DRC in a run of its own) passes IR drop, DRC, structure, crossings, routing, LVS and power, and fails on setup (-45.0 ps at SS, 99 endpoints, and -43.0 ps on the stream output `tx0_tkeep[3]` behind three hold buffers), hold (-3.3 ps at TT, -19.5 ps at FF, 27 endpoints, scan hops in the device queues) and 40 slew pins at SS. Clock slew passes, and port-register skew is 94.2 ps at SS against 47 (run 10: 59.6 ps). Flat timing on both levels' run-12 sign-off netlists and parasitics fails on setup (-50.1 ps at SS, 118 endpoints, against run 10's -168.8 ps) and on hold at FF (-38.1 ps, 2,509 endpoints inside the partitions). DRC (a run of its own, `build/signoff/txg_top_drc`, 368 of 1,836 windows) finds no marker, so run 10's four M5 markers at the pins are gone and their pending row is removed. The clock report had not run to its end on this layout when this was written, so the table's figures for insertion and skew are run 10's.
- Flat timing (`make flat-timing`) runs on both levels' sign-off netlists and parasitics and fails: setup -168.8 ps at SS across the partition boundary (scan inputs and the spine's read-link registers into the partitions) and hold misses at SS and FF. Its parasitics item passes and counts the 4,466 drivers that have no load (the trees' 4,459 `clkload` dummy-load cells and 7 unread input ports) apart. `make flat-timing-bad-parasitics` drops one loaded net from the top's SPEF and must fail on exactly that net, which it does.
- Coverage is 100% of lines and branches at both levels and runs in CI.
- The locked planned sizes (52,000 cells for the partition and 28,000 for the top) are twice the requirements' estimates (26,000 and 14,000). The design is sized against the locked figures, which synthesis meets (39,207 and 29,139), and `NUM_TAGS` is 40 so that the partition's flops fit eight scan chains of 1,200.
- Figures that rest on the SRAM's typical-only Liberty view, such as the drain's read path, are estimates.
