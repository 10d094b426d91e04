# kindersley-mtc

A sparse-event multi-tau correlator for an XPCS detector readout chip, in IHP SG13G2 at a 137 MHz core clock. The block reduces the photon events of one 64 x 32-pixel sensor tile to multi-tau correlation sums. Four sorted event streams are merged, each event is classified into one of 16 q-rings and paired with the last four events on its pixel, and the count products are added into 32 lag bins per ring. The sums leave on a 64-bit AXI4-Stream once per accumulation period. The partition `mtc_partition` (512 pixels, four SRAMs) is hardened once and placed four times. The top `mtc_top` holds the merge, the event bus, the result collector with its two SRAMs, the register port, an IEEE 1149.1 TAP and the memory BIST controller.

![Routed top of release 1.1, drawn from its merged GDS: four partitions in a row over the south strip, the SRAMs in tan, the standard cells shaded by their share of each 20 um square](runs/2026-12-22-top-final-density.png)

**Status: not signed off.** Release 1.1 (commit 6214846) gives SIGNOFF PASS at both levels, and one of the project's own checks misses: the scan-only wiring is 8.10% of the routed wire against 8% (`runs/2026-12-22-release-1.1.rst`). The design counts as signed off only when every level and every project check passes.

## Targets and results

Every figure is from the release 1.1 run, `make signoff SIGNOFF_FLAGS=--release` and `make handoff` from a clean clone of 6214846 (`runs/2026-12-22-release-1.1.rst`), unless its row names another record.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition and top | SIGNOFF PASS | PASS, 30 and 31 checks, lock and record included | release 1.1 |
| Core clock, partition | 7.30 ns, slack at least 0 | setup +0.189 ns (slow), hold +0.075 ns (fast) | release 1.1 |
| Core clock, top with partition views | slack at least 0 | setup +0.283 ns, hold +0.099 ns | release 1.1 |
| Core clock, flat | slack at least 0 | setup +0.219 ns, hold +0.052 ns, 10 of 10 sessions | release 1.1 |
| Input rate, frames of 128 events on evenly spread pixels, each stream ending its frame on an event | at least 990 per 1,000 cycles | 1,000 | release 1.1 |
| One partition / hot pixel | at most 2.0 / 4.0 cycles per event | 2.00 / 2.50 | release 1.1 |
| Latency, input to last accumulator write | at most 14 cycles | 14 | release 1.1 |
| Memory BIST through the TAP | pass within 50,000 cycles | 10,835 (RTL), 10,506 (routed netlists, zero delay and slow SDF) | release 1.1 |
| Mutants caught, all and control | 85%, 70% | top 86.7%, 95.0%. Partition 93.3%, 85.0% | release 1.1 |
| Coverage, lines and branches | 90% | top 100%, 99.6%. Partition 100%, 100% | release 1.1 |
| Scan chains | 16, lengths within 5% | 869 to 885 flip-flops (1.8% apart) | release 1.1 |
| Scan-only wiring | at most 8% | **fails**: 8.10% flat | release 1.1, `runs/2026-12-21-scan-wire-attempts.rst` |
| Insertion delay, skew (flat, slow) | at most 5.1 ns, 0.6 ns | 4.445 ns, 0.506 ns | release 1.1 |
| Partition utilization | 54% | 54.51% | release 1.1 |
| Hold buffers | at most 10% of cell area | partition 1.81%, top 2.82% | release 1.1 |
| Static IR drop | partition 0.6%, top 1.0% | 0.088%, 0.359% (estimate) | release 1.1 |
| DRC, LVS, router violations | none | 0, clean, 0 at both levels | release 1.1 |
| Cells placed | partition 32,000, top 24,000 | 20,706, 21,158 | release 1.1 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, scan chains | all written and checked | release 1.1 |
| Top views' `core_clk` clock tree paths | the flat arrivals | within 0.030 ns of flat at every corner, from commit 54cab8b | `runs/2026-12-22-top-view-clock-paths.rst` |

## Building and testing

The build needs the tools of the `chip` machine image: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, the IHP SG13G2 PDK in `$PDK_ROOT`, and `signoff`, the sign-off command, whose SIGNOFF PASS alone counts as signed off. Results go to `build/`, which is never committed.

CI runs `.ci/run`, which installs the system packages it needs and calls `make ci`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, latency simulation, unit testbenches with their mutated copies, `signoff run --only lock,design,bench,mutants,coverage` and `--early` at both levels, the partition's flow through global placement, the floorplan, scan and reset checks, each with a case that must fail, and the bench's memory models against the kit's |
| `make unit` | The unit testbenches, each also on its mutated copy |
| `make partition-place`, `make top-place` | Synthesis, scan, floorplan, power grid and placement of a level |
| `make all` | Both levels through routing, ECO and GDS |
| `make top-abstract` | Both levels' LEF and Liberty views, the top's with the flat clock tree paths |
| `make signoff` | Every level to GDS, `signoff run` at both levels and the project's checks. `SIGNOFF_FLAGS=--release` holds the figures to `runs/signoff.csv` |
| `make handoff`, `make handoff-cases` | The hand-off views in `build/handoff/`, checked against the sign-off run that judged them, and each check failing on a broken input |
| `make bist-sdf` | Gate-level BIST with the slow corner's delays |
| `make eco1-source` | The sources of ECO 1, patched in `build/eco1/src` |

The documents are in `doc/` (`doc/index.rst` lists them), and `doc/integration.rst` is the guide for chip integration. Each run that decided something has a record in `runs/`, with the run table `runs/runs.csv` and sign-off's recorded figures in `runs/signoff.csv`.

## Open items

- Scan-only wiring, counted in full, is 8.10% of the block's routed wire against 8%, and stands in `signoff/pending`. Four levers were built and a fifth measured (`runs/2026-12-21-scan-wire-attempts.rst`).
- Release 1.1's top views end the `core_clk` clock tree path at the partitions' pins (2.657 ns against 4.233 ns flat at slow). The views are written with the flat arrivals from commit 54cab8b on (`runs/2026-12-22-top-view-clock-paths.rst`).
- The Liberty views of both levels are written on the nominal extraction at every corner, while sign-off scales the capacitance at slow and fast. No run has measured the effect on their port arcs (same record).
- `scripts/scan_enable_timing` and `scripts/antenna_deck` were added after the release commit and ran by hand on its outputs. The stricter antenna deck finds one gate at 205.2 against 200, within the 1.1 times allowed (`runs/2026-12-22-release-1.1.rst`).
- The gate-level BIST with delays ran at the slow corner only, in Icarus, which checks no setup or hold (`runs/2026-12-21-bist-sdf.rst`).
- No run checked metal density, and the flow adds no fill. With `--release`, sign-off ran 590 DRC rules at each level; the candidate's run, 862 (`runs/2026-12-22-release-1.1-candidate.rst`).
- The flow and sign-off read the platform's cell Liberty, revision 0.1.3, and the flat and hand-off checks the kit's 0.1.4 (`doc/handoff.rst`).
- Release 1.2 will be ECO 1: a header beat ahead of every result packet (265 beats) and `IDCODE` version 2 (`doc/interface.rst`, Packet header). Its RTL, bench and mutant checks pass on the patched copy (`runs/2026-12-22-eco1-bench.rst`). Its layout on release 1.1's routed top is closed in timing: `signoff run signoff/mtc_top-eco1.toml --record` on d31a550's layout gave SIGNOFF OPEN, 30 checks passed, setup +0.466 ns, hold +0.099 ns, DRC (862 rules) and LVS clean, IR drop 0.36%, `[frozen]` 6 of 6. It is open on its own goals: 1,042 cells added against 1,000 and 2,727 nets rerouted against 2,000, both in `signoff/pending`. On the ECO'd top the chains are 869 to 895 flip-flops (2.9% apart), the stricter antenna deck lists no gate over 200, and the scan-only wiring is 7.96% (`runs/2026-12-22-eco1-layout.rst`). The project's checks on the ECO'd top pass (8 layout, 4 flat: flat setup +0.219 ns, hold +0.052 ns), and `make handoff` passes on it. Release 1.2's commit, with its clean-clone `make signoff` and `make handoff`, has not been cut.
