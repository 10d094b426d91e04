# kindersley-mtc

A sparse-event multi-tau correlator for an XPCS detector readout chip, implemented in IHP SG13G2 at a 137 MHz core clock. The block reduces the photon-event lists of one 64 x 32-pixel sensor tile to multi-tau correlation sums: four sorted event streams are merged, each event is classified into one of 16 q-rings, paired with the last four events on its pixel, and the count products are added into 32 lag bins per ring. The results leave on a 64-bit AXI4-Stream once per accumulation period. The block is built in two levels: the partition `mtc_partition` (512 pixels, four SRAMs) is hardened once and placed four times, and the top `mtc_top` holds the merge, the event bus, the result collector with its two SRAMs, the register port, an IEEE 1149.1 TAP and the memory BIST controller.

![Routed top level drawn from its merged GDS: four partitions in a row over the south strip, the collector memories at the east end](runs/2026-12-21-top-final.png)

![Routed partition: the memory column on the west edge](runs/2026-12-21-partition-final.png)

**Status: both levels are signed off.** `signoff` says SIGNOFF PASS at `mtc_partition` (29 checks) and at `mtc_top` (30 checks, DRC included). The RTL is frozen at commit dfcbcb5 (`doc/specification.rst`, section Status). Both levels were rebuilt in the closure: the partition through a clock-balancing ECO (`runs/2026-12-21-partition-clock.rst`), the top from synthesis on it (`runs/2026-12-21-top-closure.rst`). The one miss of the project's own checks is the scan-only wiring counted in full, listed in `signoff/pending` and under "Open" below. Every figure below names the run that gave it. The two sign-off runs were started at commits ee1a129 (partition) and 842379c (top), on databases built in the work tree by the committed flow, whose stage inputs have not changed since commit b3f839d.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass | `signoff run signoff/mtc_partition.toml --record`, runs/2026-12-21-partition-clock.rst |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass (DRC 6,631 s of the 1 h 51 min run) | `signoff run signoff/mtc_top.toml --record`, runs/2026-12-21-top-closure.rst |
| Core clock, partition | 7.30 ns (137 MHz), slack at least 0 in every mode and corner | setup +0.203 ns (slow), +0.463 ns (fast); hold +0.087 ns (fast), +0.273 ns (slow); shift setup +4.081 ns; TNS 0 | partition sign-off |
| Core clock, top (partitions by their Liberty views) | 7.30 ns, slack at least 0 | setup +0.485 ns (slow), +2.349 ns (fast); hold +0.065 ns (fast), +0.226 ns (slow); shift setup +3.614 ns; TNS 0 in every mode | top sign-off |
| Core clock, flat (top with four partition netlists and their extractions) | slack at least 0 | 10 of 10 mode and corner sessions pass: setup +0.289 ns (slow), hold +0.054 ns (fast), TNS 0 | scripts/flat_timing on the sign-off outputs (doc/checks.rst, Latest results) |
| Input rate, evenly spread pixels | at least 990 events per 1,000 cycles | 1000 | bench, run test=workload (both sign-off runs) |
| One partition, distinct pixels hit every frame | at most 2.0 cycles per event | 2.00 | bench, run test=partition |
| Hot pixel | at most 4.0 cycles per event | 2.50 | bench, run test=hot |
| Memory BIST through the TAP | pass within 50,000 core cycles | RTL 10,835 (bench); gate level 10,506 on the routed netlists of both levels, and a fault run that reports exactly the two macros with stuck cells and their addresses | run test=bist; scripts/bist_gatesim (runs/2026-12-21-bist-gatesim.rst) |
| Latency, input to last accumulator write | at most 14 cycles without contention | 14 (13 when no two updates share a bank; 15 when all four share one bank, counted as contention) | tests/latency/run.sh |
| Mutants caught | 85% overall, 70% control | top 86.7% and 95.0% control; partition 93.3% and 85.0%; every survivor named in `tb/README.rst` | sign-off runs |
| Coverage | 90% of lines and branches | top 100% lines, 99.6% branches; partition 100% and 100% | sign-off runs; CI runs coverage at both levels |
| Scan chains | 16, lengths within 5% | 16 chains of 877 or 878 flip-flops (0.1% apart), 4 partition segments of 654, a lockup latch at every segment end and clock change | scripts/check_scan on the final databases |
| Scan-only wiring, counted in full | at most 8% of routed wirelength | **fails**: partition 8.22%, top 11.51%, flat 9.28% (chains, scan-enable and scan_mode trees) | scripts/check_scan_wire (doc/checks.rst, Latest results) |
| Partition utilization | 54% on the final database | 54.40% (check band 52 to 56%) | partition sign-off; scripts/check_utilization |
| Clock insertion delay, skew, flat | at most 5.1 ns, at most 0.6 ns | insertion 4.586 ns, register skew 0.482 ns (slow); partition alone 0.324 ns | scripts/clock_tree on the sign-off outputs |
| Hold buffers | at most 10% of cell area | partition 1.94%, top 4.04% | scripts/check_hold_buffers |
| Static IR drop | partition 0.6%, top 1.0% at the heavier workload's power | partition 0.080% at 43.46 mW over the BIST run; top 0.355% (4.26 mV) at 202.2 mW over the BIST run | sign-off runs (typical SRAM views, estimate) |
| Heavier workload named for power | the heavier of the sustained workload and all-macro BIST | BIST 216.7 mW against 136.9 mW for the sustained workload (typical corner, estimate); both sign-off configurations name test=bist | scripts/ir_drop_workloads |
| DRC and LVS | no violation | partition 0 DRC, LVS clean; top 0 DRC in every deck, LVS clean with the partition as signed off | sign-off runs |
| Router violations | none | partition 0; top 0 | sign-off runs (routing) |
| Cells | partition at most 32,000, top at most 24,000 | partition 16,774 synthesized, 20,650 placed; top 15,578 synthesized, 21,421 placed; 77,940 across all levels | sign-off runs |
| Outlines (frozen) | partition at most 1,350,400 um2, top at most 7,426,100 um2 | partition die 1,423.20 x 948.80 um (1,350,332 um2); top die 5,881.92 x 1,262.52 um (7,426,042 um2) | sign-off runs (goals) |

## Using the repository

The build needs the tools of the `chip` machine image: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, the IHP SG13G2 PDK in `$PDK_ROOT`, and `signoff`, the project's sign-off command, which judges every level; only its SIGNOFF PASS counts as signed off. `build/` holds all results and is never committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's unit tests, the latency simulation, the unit testbenches of the history loop and the scatter-add with their mutated copies, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition's flow through global placement with its constraint, macro and supply checks, `signoff run --early` at both levels, the floorplan, scan and reset checks, each with a bad case that must fail, and the comparison of the bench's memory models with the kit's |
| `make partition-place`, `make top-place` | Synthesis, scan, floorplan, power grid and placement of a level |
| `make partition-eco`, `make top-eco` | The ECO stage on a routed level: clock-branch balancing, electrical, setup and hold repair (doc/floorplan.rst) |
| `make all` | Both levels through routing, ECO and GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode and corner and the scan chain definition into `build/handoff/`, checked against the sign-off run that judged the same files (doc/handoff.rst) |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run` in full at each level (partition first) and the project's own checks, flat timing, clock tree, gate-level BIST and workload power among them |
| `make unit` | The unit testbenches, each also on its mutated copy |

CI runs `.ci/run`, which installs what it needs and calls `make ci`. Its last clean-clone run is given in the closing note of the issue that landed it.

## Documents

The design is specified in `doc/` (reStructuredText): `doc/specification.rst`, `doc/interface.rst` (ports, registers, TAP instructions and behaviour, written to verify from), `doc/floorplan.rst`, `doc/constraints.rst`, `doc/test.rst`, `doc/checks.rst`, `doc/design_review.rst`, `doc/integration.rst` and `doc/handoff.rst`. Run records are in `runs/`, with the run table `runs/runs.csv` and sign-off's recorded figures in `runs/signoff.csv`.

## Open

- Scan-only wiring counted in full misses 8% at both levels and flat (`signoff/pending`, row `check_scan_wire`). At the top the 16 chains run from the west-edge scan ports to their partitions and back (95.4 mm, 5.0%), and with the scan-enable tree (3.19%) that alone passes the limit. In the partition the scan-enable tree (4.30%) and the chain links (3.55%) are close to the shortest tree and tour that its 2,616 flip-flops allow (an estimate). Three trials of the partition's chain order, judged at placement, gained at most 0.02 points (runs/2026-12-21-top-closure.rst), and no re-pinned top was built.
- Release 1.0 (a `make signoff` and `make handoff` from a clean clone on one commit) has not been run. The sign-off runs above judged databases built in the work tree from the committed flow, and no run has rebuilt both levels from a clean checkout.
- The top's LEF blocks TopMetal2 over the whole block, the supply tap pins included; a chip router may need the blockage cut back at the taps.
- Latency is 15 cycles when all four updates of an event fall in one bank (counted as contention).
- The gate-level BIST runs at zero delay: an SDF-annotated run was estimated at four hours in Icarus, so BIST timing rests on sign-off and flat timing (runs/2026-12-21-bist-gatesim.rst).
- The hand-off constraint check reads sign-off's own effective constraints; the platform's standard-cell Liberty that the flow and sign-off use is revision 0.1.3, while `$PDK_ROOT` holds 0.1.4, with smaller margins (doc/handoff.rst).
