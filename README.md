# kindersley-mtc

A sparse-event multi-tau correlator for an XPCS detector readout chip, in IHP SG13G2 at a 137 MHz core clock. The block reduces the photon events of one 64 x 32-pixel sensor tile to multi-tau correlation sums. Four sorted event streams are merged, each event is classified into one of 16 q-rings and paired with the last four events on its pixel, and the count products are added into 32 lag bins per ring. The sums leave on a 64-bit AXI4-Stream once per accumulation period. The partition `mtc_partition` (512 pixels, four SRAMs) is hardened once and placed four times. The top `mtc_top` holds the merge, the event bus, the result collector with its two SRAMs, the register port, an IEEE 1149.1 TAP and the memory BIST controller.

![Routed top of the second layout of 2026-12-23, drawn from its merged GDS: four partitions in a row over the south strip, the SRAMs in tan, the standard cells shaded by their share of each 20 um square](runs/2026-12-23-2-top-final-density.png)

**Status: not signed off.** The current layout is the second of 2026-12-23, built from the RTL of 815bcbc, with the packet header, the mended reset crossings and the bank bypass, by `make all` at 1b107a1 (`runs/2026-12-23-layout-2.rst`). `signoff run --record` gives SIGNOFF PASS at both levels, `mtc_partition` with 29 checks and `mtc_top` with 30, and `make handoff` passes. One project check fails: the scan-only wiring is 8.08% against 8%. Release 1.1 (commit 6214846) is the last release; it gave SIGNOFF PASS at both levels with the same scan-wiring miss (`runs/2026-12-22-release-1.1.rst`). The design counts as signed off only when every level and every project check passes.

## Targets and results

Every figure is from the second layout of 2026-12-23 and its sign-off runs (`signoff run --record`, `runs/2026-12-23-layout-2.rst`), with the layout checks run by `make signoff-checks-layout` and the flat checks as the commands that `make signoff` lists, unless its row names another record. The Run column writes that layout as 2026-12-23 (2).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition and top | SIGNOFF PASS | partition SIGNOFF PASS, 29 checks. Top SIGNOFF PASS, 30 checks | 2026-12-23 (2) |
| Core clock, partition | 7.30 ns, slack at least 0 | setup +0.106 ns (slow), hold +0.070 ns (fast) | 2026-12-23 (2) |
| Core clock, top with partition views | slack at least 0 | setup +0.393 ns (slow), hold +0.097 ns (fast) | 2026-12-23 (2) |
| Core clock, flat | slack at least 0 | setup +0.302 ns, hold +0.043 ns, 10 of 10 sessions | 2026-12-23 (2) |
| Input rate, frames of 128 events on evenly spread pixels, each stream ending its frame on an event | at least 990 per 1,000 cycles | 1,000 | 2026-12-23 (2, bench) |
| One partition / hot pixel | at most 2.0 / 4.0 cycles per event | 2.00 / 2.50 | 2026-12-23 (2, bench) |
| Latency, input to last accumulator write | at most 14 cycles | 14 (392 lone events, 14 with all four updates in one bank) | 2026-12-23 (2) |
| Packet, readout stall with `res_tready` high | none | 265 beats, 312 to 318 cycles | 2026-12-23 (2, bench) |
| Memory BIST through the TAP | pass within 50,000 cycles | 10,835 (RTL), 10,506 (routed netlists, zero delay and with the slow corner's delays) | 2026-12-23 (2) |
| Mutants caught, all and control | 85%, 70% | top 90.0%, 95.0%. Partition 93.3%, 85.0% | 2026-12-23 (2) |
| Coverage, lines and branches | 90% | top 100%, 99.6%. Partition 100%, 100% | 2026-12-23 (2) |
| Scan chains | 16, lengths within 5% | 871 to 888 flip-flops (1.9% apart), 44 lockup latches | 2026-12-23 (2) |
| Scan-only wiring | at most 8% | **fails**: 8.08% flat (483.5 of 5,987.4 mm) | 2026-12-23 (2), `runs/2026-12-21-scan-wire-attempts.rst` |
| Insertion delay, skew (flat, slow) | at most 5.1 ns, 0.6 ns | 4.399 ns, 0.454 ns | 2026-12-23 (2) |
| Partition utilization | 54% | 54.43% | 2026-12-23 (2) |
| Hold buffers | at most 10% of cell area | partition 1.37%, top 3.71% | 2026-12-23 (2) |
| Static IR drop | partition 0.6%, top 1.0% | partition 0.116%, top 0.354% (typical corner, estimate) | 2026-12-23 (2) |
| DRC, LVS | none | 0 of 862 rules and LVS clean at both levels | 2026-12-23 (2) |
| Cells placed | partition 32,000, top 24,000 | partition 20,728, top 21,765 | 2026-12-23 (2) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, scan chains | `make handoff` passes, `make handoff-cases` fails each broken input | 2026-12-23 (2) |

## Building and testing

The build needs the tools of the `chip` machine image: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, the IHP SG13G2 PDK in `$PDK_ROOT`, and `signoff`, the sign-off command, whose SIGNOFF PASS alone counts as signed off. Results go to `build/`, which is never committed.

CI runs `.ci/run`, which installs the system packages it needs and calls `make ci`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, latency simulation, unit testbenches with their mutated copies, the top-level bench on its mutated RTL copies, `signoff run --only lock,design,bench,mutants,coverage` and `--early` at both levels, the partition's flow through global placement, the floorplan, scan and reset checks, each with a case that must fail, and the bench's memory models against the kit's |
| `make unit` | The unit testbenches of the history loop, the scatter-add and the collector, each also on its mutated copies |
| `make bench-mutants` | The top-level bench on the copies of the RTL mutated by the patches that `tests/bench/mutants.txt` lists, each of which must fail its run with its message |
| `make partition-place`, `make top-place` | Synthesis, scan, floorplan, power grid and placement of a level |
| `make all` | Both levels through routing, the ECO rounds on the routed databases and GDS |
| `make top-abstract` | Both levels' LEF and Liberty views, the top's with the flat clock tree paths |
| `make signoff` | Every level to GDS, `signoff run` at both levels and the project's checks. `SIGNOFF_FLAGS=--release` holds the figures to `runs/signoff.csv` |
| `make handoff`, `make handoff-cases` | The hand-off views in `build/handoff/`, checked against the sign-off run that judged them, and each check failing on a broken input |
| `make bist-sdf` | Gate-level BIST with the slow corner's delays |

The documents are in `doc/` (`doc/index.rst` lists them), and `doc/integration.rst` is the guide for chip integration. Each run that decided something has a record in `runs/`, with the run table `runs/runs.csv` and sign-off's recorded figures in `runs/signoff.csv`.

## Open items

- Scan-only wiring, counted in full, is 8.08% of the block's routed wire against 8% (8.10% in release 1.1), and stands in `signoff/pending`. Four levers were built and a fifth measured (`runs/2026-12-21-scan-wire-attempts.rst`).
- This layout had no clean-clone `make signoff`: `make all` rebuilt what the flow's changes reached on the first layout's `build/`, the layout checks, `make handoff` and `make handoff-cases` ran through `make`, and the sign-off runs and flat checks as the commands that `make signoff` lists (`runs/2026-12-23-layout-2.rst`).
- A core reset during a BIST run drops the memories' `BIST_EN` while an enable may be high, against the SRAM datasheet's rule. The memories are cleared after the reset, and the bench's memory models do not judge that rule during a core reset (`tb/README.rst`).
- With `res_tready` held high the readout stall is 310 cycles plus the drain of the updates ahead of the marker, and a backlog of 256 scrubs after a long run of empty frames can make it about 1,100 cycles (Interface, section Periods). Interface, section Scrub, does not say that such a backlog can also stall the input within a period.
- ECO 1, the header as a functional ECO on release 1.1's routed top, closed timing and missed its own goals, 1,042 cells added against 1,000 and 2,727 nets rerouted against 2,000 (`runs/2026-12-22-eco1-layout.rst`). Its change is now in the RTL and laid out in full. Its patches, scripts, make files and sign-off configuration stay in the tree, outside the build and CI, and run at commit 28bda3e.
- The Liberty views of both levels are written on the nominal extraction at every corner, while sign-off scales the capacitance at slow and fast. No run has measured the effect on their port arcs (`runs/2026-12-22-top-view-clock-paths.rst`).
- The gate-level BIST with delays (`make bist-sdf`) runs at the slow corner only, in Icarus, which checks no setup or hold; it passed on this layout (`runs/2026-12-23-layout-2.rst`) and on release 1.1 (`runs/2026-12-21-bist-sdf.rst`).
- Release 1.1's top Liberty views count the constraints' input driver into their arcs, 0.035 to 0.168 ns on every clock-to-output arc at slow. The views of this layout leave it out (6a6867c, `doc/integration.rst`, section Changes since release 1.1); no release carries them yet.
- No run checked metal density, and the flow adds no fill.
- The flow and sign-off read the platform's cell Liberty, revision 0.1.3, and the flat and hand-off checks the kit's 0.1.4 (`doc/handoff.rst`).
