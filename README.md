# Colorado-TXG

Colorado-TXG is the RDMA transmit gather engine of the DPU. It takes gather descriptors, reads each packet's payload from host memory (over PCIe) or from the accelerator's HBM, and sends the packets, in order within each of 32 send queues, on four 256-bit AXI4-Stream ports, one for each 200G port. It is built in ASAP7 at 1.0625 GHz as one hardened partition, `txg_part` (eight 256x128 SRAMs of staging), placed four times in mirrored pairs around a spine of standard cells in `txg_top`.

![txg_top after routing: the four partitions in mirrored pairs beside the spine](runs/txg_top_route.png)

The design is **not signed off** as a whole. The partition is: its whole sign-off run on the final layout (run 15, repeated in run 16 on the testbench at this commit, both recorded in `runs/signoff.csv`) ends `SIGNOFF PASS txg_part` with 27 checks passed, setup +13.3 ps at SS and hold +2.0 ps at FF among them. Its layout comes from two timing ECO rounds on the routed database, each of which routes every net again along the guides that the database keeps, and a last slew repair that swaps one driver to its SLVT flavour without touching a wire. The top, on that partition's views, now also has two ECO rounds and a last stage of flavour swaps (run 16). Its whole sign-off run (recorded) ends SIGNOFF OPEN with 26 checks passed, clocks, DRC, routing, LVS, IR drop (1.69%), crossings, mutants and the partition's level among them, and hold passing at every corner (+6.0 ps at FF). It is open on setup (-3.1 ps at SS, 8 clock gate enables behind `host_rid[7]`), one pin over the slew limit (a scan enable pin at 363.6 ps against 320) and the bench stream rate (0.855 against 0.9); run 15's top had setup -33.9 ps, hold -20.9 ps at FF, clock slew 255.9 ps and 4 slew pins. Flat across both levels (run 16) the only miss is the top's own setup, -3.09 ps at SS; hold passes, +1.04 ps at FF inside a partition. Insertion delay and skew miss flat: 682.5 ps at SS against 600, and skew 135.3 ps at SS and 100.8 ps at TT against 100 (81.1 ps at FF passes). The open items are listed below and in `signoff/pending`.

**RTL freeze** is declared at commit `c77f0c8`, the last change to `rtl/`: the netlist that it gives sets the partition's outline (the plan, section "Partition outline"). After freeze, an RTL change needs a reason from a report, a review or a failing test.

![txg_part after routing: the SRAM rows north and south, the spine side to the west](runs/txg_part_route.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Stream rate, 512 B packets, beats of different IDs interleaved | at least 0.9 beats a cycle | 0.878 (miss); 0.855 in sign-off's bench run | bench `+test=workload`, runs 4, 5 and 7 |
| Stream rate, each two-beat burst returned whole | 0.9 beats a cycle | 0.779 (miss); 0.746 in sign-off's bench run | bench `+test=whole_burst`, runs 4 and 7 |
| Stream rate at 40, 48 and 64 tags | 0.9 at every count | 0.878, 0.882, 0.850 (miss) | `make tag-count`, run 5 |
| Every half-beat written to staging by edge 6 after its R handshake | edge 6 | 167 of every 1000 halves later, the worst at edge 13 (miss) | `make read-path`, runs 2 and 4 |
| Core clock, partition | 941.18 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps | sign-off, extracted, after the second ECO round and its slew swap: setup +13.3 ps at SS, +126.3 at TT, +176.6 at FF; hold +15.6 ps at SS, +11.2 at TT, +2.0 at FF (pass; whole run SIGNOFF PASS); run 14 after the first round: setup -31.9 ps, hold -21.6 ps at FF (89 endpoints) | run 15 |
| Core clock, top | as above | sign-off, extracted, after the second ECO round and the flavour swaps: setup -3.1 ps at SS (8 endpoints, `host_rid[7]` into clock gate enables) (miss), +95.8 at TT, +145.0 at FF; hold +18.5 ps at SS, +13.3 at TT, +6.0 at FF (pass); run 15: setup -33.9 ps, hold -20.9 ps at FF; flat across both levels (`make flat-timing`): setup -3.09 ps at SS (8 endpoints, the same gate enables) (miss), hold +16.31 ps at SS and +1.04 ps at FF, the latter inside a partition (staging into an SRAM), 1 ps less than the partition alone | run 16 |
| Partition cells | 52,000 planned (26,000 in the requirements' estimate) | 39,910 after synthesis, 53,381 placed with tree, repair and hold cells after two ECO rounds (47,748 before them), 9,203 flops, 40 tags | runs 7 and 15 |
| Spine cells | 28,000 planned (14,000 in the requirements' estimate) | 29,139 after synthesis, 11,448 flops | run 3 |
| Partition utilization | 54% | 59.2% routed after two ECO rounds (sign-off's figure, macros counted; 57.9% without the ECO), outline 131.328 x 259.2 um | runs 7 and 15 |
| Scan chains per partition | eight of at most 1,200 flops | eight of 1,151 | run 3 |
| SLVT share | at most 32% of cells | 7.81% of 264,746 standard cells, flat (pass) | run 16, `make clock-report` |
| Insertion delay | at most 600 ps, flat | 682.5 ps at SS (miss), 523.4 at TT, 432.7 at FF, flat, at a host router read buffer register whose clock gate's trim buffers the flavour swaps made RVT; partition alone 320.5 ps mean at SS; the top reaches the partition clock pins at 239.5 (south) and 268.7 ps (north) at SS; run 15: 691.4 ps at SS, at `u_spine.opening[1]` | run 16, `make clock-report` |
| Skew | at most 100 ps, flat | flat over 48,178 register and 32 SRAM clock pins: 135.3 ps at SS, 100.8 at TT (miss), 81.1 at FF, from a host router read buffer register to a partition's aligner register; run 15: 142.9, 136.2 and 134.6 ps | run 16, `make clock-report` |
| Port clock latency, hold-buffer area | within 25 ps; under 10% | each partition within -7.5 to +5.6 ps of its budget (pass); hold buffers 4.86% of the cell area (pass) | run 16, `make clock-report` |
| Static IR drop | 1% in the partition, 2% at the top | partition 0.43% (3.0 mV), fed at its M6 pins; top 1.53% on VDD (10.7 mV worst) and 1.69% on VSS (11.8 mV) from bumps at a 50 um pitch, with M7 straps in VDD/VSS pairs and M8 and M9 2 um wide (pass); run 10, with the thinner grid: 8.04% and 5.91% | runs 15 and 16 |
| Power | | partition 70.1 mW at TT on the bench's workload, 52.2 mW of it in the SRAMs | run 7 |
| Channels between partitions | at most 12 um | 10.8 um, die 336.960 x 537.840 um | runs 3 and 9 |
| Scan shift simulation | a shift through every chain on the final netlist | partition: pass, 8 chains of up to 1,151 flops; top: pass, 44 chains with 48,264 scan flops; both on run 16's sign-off netlists (`make scan-shift-part`, `make scan-shift-top`) | run 16 |
| Four-state reset simulation | no control output unknown after reset | pass | `make reset-x`, run 5 |
| Bench and mutants | every run passes, 26 of 30 and 14 of 20 mutants caught | 11 runs pass; mutants 27 of 30 (19 of 20 control) at the partition and 27 of 30 (18 of 20) at the top, in both levels' whole runs 16 with the testbench at this commit. The plan (section "Verification") gives why the others live. | runs 5, 7, 15 and 16 |

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at the top and `--only lock,design,bench,coverage` at the partition, the partition's flow through global placement with the floorplan and scan check (and that check on a design with one SRAM turned over, where it must fail), the top's synthesis, `signoff run --early` at both levels, the four-state reset simulation and the tag-count runs. It takes about 11 minutes on 15 cores.

Other targets: `make bench` (lock, design and bench at both levels), `make model` (the Murphi models, outside CI, needs Debian's `rumur`), `make part-place` and `make top-place` (each level through global placement; results in `build/part/` and `build/top/`), `make part-cts`, `make part-route`, `make part-eco` (the timing ECO's first round on the routed partition: clock nets split, slew repaired by resizing drivers and setup by sizing, hold cells at the load pins at SS and FF, only the new and changed cells legalized, and every net routed again along the kept guides), `make part-eco2` (the second round, from the first round's route, with no clock split of its own), `make part-final` (the slew swap on the second round's route, then filler, netlist, SPEF and GDS in `build/part/final/`; `PART_FINAL_FROM=detail_route` starts it from the detailed route instead) and `make part-views` (Liberty at SS, TT and FF, one corner a session, and the abstract), `make top-cts`, `make top-global-route`, `make top-eco` and `make top-eco-route` (the first round of the top's incremental timing ECO on its routed database and the route of every net along the kept guides), `make top-eco2` and `make top-eco2-route` (the second round, from the first round's route: registers whose clock pin sees more than 60 ps of slew move toward their leaf buffer, hold buffers on setup misses whose endpoints keep 10 ps of hold without them come out, clock gates whose enable misses setup take the SLVT flavour, then the first round's repairs, with hold cells only where the setup slack also covers the cell's own delay), `make top-vt-swap` (flavour swaps on the second round's route, which keep every wire: the skew trim's buffers ahead of clock gates whose enable misses setup to RVT, cells on setup misses and drivers of nets over the slew limit to SLVT), `make top-final` (from the flavour swaps; `TOP_FINAL_FROM=detail_route`, `eco_route` or `eco2_route` starts it from an earlier stage) and `make top-gds`. `make signoff` builds both levels to GDS and runs the whole sign-off of each, flat timing, the clock report and the scan shift simulations; it has not been run from a clean checkout to its end (see the open items).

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
- The partition's whole sign-off run on its final layout (run 15, `signoff run signoff/txg_part.toml -j 6 --record`, recorded) ends SIGNOFF PASS: slack at every corner and mode (setup +13.3 ps at SS, hold +15.6 / +11.2 / +2.0 ps at SS / TT / FF), electrical (no pin over the slew limit, the worst 318.1 ps at FF), clocks (clock slew 48.9 ps at TT, port-register skew 37.6 ps), routing (no marker), DRC, LVS (metal traced to the cells' pins: the kit has no LVS deck), equivalence, gate-level simulation, crossings, IR drop (0.43%), power, bench, coverage and mutants among its 27 checks. That run judged the testbench as it stood before the five testbench commits that follow it. The whole run was repeated on the same layout at commit `541e596`, with the new testbench (run 16, 17 minutes at `-j 6`, recorded): SIGNOFF PASS txg_part again, 27 checks passed, with the same figures.
- The partition's timing ECO runs in two rounds on its routed database (`make part-eco`, `make part-eco2`): the first, from the detailed route, splits clock nets by place; each round repairs slew by resizing drivers and setup by sizing on the extracted parasitics of the route before it, puts in hold cells at SS and FF at the pins that they drive, legalizes only the new and changed cells and routes every net again along the kept guides. A second round must not split clocks of its own: in run 14's trial its split moved one tag's read clock by 70 ps once routed. A last stage (`flow/part/slew_swap.tcl`) swaps the drivers of nets still over the slew limit to their SLVT flavour, which keeps every wire, and the final stage starts from it (`PART_FINAL_FROM=detail_route`, `eco` or `eco2` starts it from an earlier stage).
- Insertion delay and skew miss flat (`make clock-report`, run 16): 682.5 ps at SS against 600, and skew 135.3 ps at SS and 100.8 ps at TT against 100 (81.1 ps at FF passes), from a host router read buffer register to a partition's aligner register. The top's tree stage trimmed the spine's groups up to 711.8 ps at SS (estimates), and its first target, 685.4 ps, came from the leaf of `u_spine.opening[1]`, which stood 146 um from its buffer; the partitions' branch then took delay buffers to match. The partition's own tree takes its registers 322 to 400 ps after its pin at SS, so 600 ps at SS needs shorter trees at both levels: a trial of the partition's tree stage with SLVT clock buffers came out about 14% shorter on placement estimates (record "Run 16"). That is a new clock tree stage at both levels. Port clock latency, hold-buffer area (4.86%) and the SLVT share (7.81%) pass.
- The top's whole sign-off run 16 (`build/signoff/txg_top`, recorded in `runs/signoff.csv`) ends SIGNOFF OPEN with 26 checks passed, among them clocks (clock slew 38.8 ps at TT, port-register skew 38.0 ps), levels, DRC (258 rules, no marker), routing, LVS (metal traced to pins), IR drop (1.53% on VDD, 1.69% on VSS), crossings, structure, power, bench, coverage and mutants (27 of 30). It is open on setup at SS (-3.1 ps, 8 endpoints: `host_rid[7]` into the first partition's read buffer clock gate enables, whose path cells are SLVT already), one pin over the slew limit (the scan enable pin of `u_spine.opening[1]`, 363.6 ps at SS) and the bench stream rate; hold passes at every corner (+6.0 ps at FF). Run 15 had setup -33.9 ps, hold -20.9 ps at FF, 4 slew pins and clock slew 255.9 ps, from a register 146 um from its leaf buffer and from hold buffers that the input paths did not need. Its final stage starts from a second timing ECO round (`make top-eco2 top-eco2-route`), which moves registers with high clock slew toward their leaf, takes out unneeded hold buffers on setup misses and gives failing clock gates the SLVT flavour, and then from flavour swaps on that route (`make top-vt-swap`). The ECO's sessions read the SDC before the parasitics, so their port budgets' reference can differ from sign-off's (by 12.7 ps in one session of run 16), and a moved register's nets keep their old parasitics there: the scan enable pin above is one result. Both are for the next round (record "Run 16"). `make scan-shift-top` (44 chains) and `make scan-shift-part` (8 chains) pass on run 16's netlists.
- A cell on a stream port's wire joins the port's column before every legalization at the top (`join_port_chains`): in runs 12 and 13 a hold buffer on `tx0_tkeep[3]` had gone 132 um away, to the far side of a partition, and that output missed setup by 43 ps.
- Flat timing (`make flat-timing`) on both levels' run-16 sign-off netlists and parasitics fails on setup at SS in the func mode (-3.09 ps, 8 endpoints, the top's gate enables); hold passes in every session (+1.04 ps at FF, inside a partition) and so does setup at FF and in the shift mode. Run 15 had setup -33.9 ps and hold -20.9 ps at FF. Its parasitics item passes and counts the drivers that have no load (the trees' `clkload` dummy-load cells and 7 unread input ports) apart. `make flat-timing-bad-parasitics` drops one loaded net from the top's SPEF and must fail on exactly that net, which it did on run 15's parasitics (not repeated on run 16's).
- `make signoff` builds both levels to GDS and runs the whole sign-off of each, flat timing, the clock report and the scan shift simulations. It has not been run from a clean checkout to its end: on this machine it takes about seven hours (the partition with two ECO rounds about three, the top about three, the sign-off runs and project checks about one), longer than a working session. Every stage of it has run from make: run 12 rebuilt both levels from an empty build folder, and run 15 rebuilt the partition's ECO rounds and the whole top and ran every check of the target on that build.
- Coverage is 100% of lines and branches at both levels and runs in CI.
- The locked planned sizes (52,000 cells for the partition and 28,000 for the top) are twice the requirements' estimates (26,000 and 14,000). The design is sized against the locked figures, which synthesis meets (39,207 and 29,139), and `NUM_TAGS` is 40 so that the partition's flops fit eight scan chains of 1,200.
- Figures that rest on the SRAM's typical-only Liberty view, such as the drain's read path, are estimates.
