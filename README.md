# kindersley-mtc

A sparse-event multi-tau correlator for an XPCS detector readout chip, implemented in IHP SG13G2 at a 137 MHz core clock. The block reduces the photon-event lists of one 64 x 32-pixel sensor tile to multi-tau correlation sums. Four sorted event streams are merged, each event is classified into one of 16 q-rings, paired with the last four events on its pixel, and the count products are added into 32 lag bins per ring. The results leave on a 64-bit AXI4-Stream once per accumulation period. The block is built in two levels: the partition `mtc_partition` (512 pixels, four SRAMs) is hardened once and placed four times, and the top `mtc_top` holds the merge, the event bus, the result collector with its two SRAMs, the register port, an IEEE 1149.1 TAP and the memory BIST controller.

![Routed top level of release 1.0, drawn from its merged GDS by make top-gds-picture: four partitions in a row over the south strip, the SRAMs in tan with the collector memories at the east end, and the standard cells shaded by their share of each 20 um square, from light (under 20%) to dark (80% or more)](runs/2026-12-21-top-final-density.png)

**Status: not signed off, released as 1.0 with one listed miss.** Release 1.0 is commit 1c16ff9 (tag `v1.0`). A `make signoff` from a clean clone of it rebuilt both levels from synthesis to GDS and gave SIGNOFF PASS at `mtc_partition` (29 checks) and at `mtc_top` (30 checks, DRC included), and `make handoff` wrote and checked every hand-off view (`runs/2026-12-21-release-1.0.rst`). Every project check passed except one. The scan-only wiring, counted in full, misses 8% at both levels and flat. It stands in `signoff/pending` and under "Open" below after three trials. The design counts as signed off only when every level passes and every project check passes, so this release hands over the best routed databases with that miss open. The RTL is frozen at commit dfcbcb5 (`doc/specification.rst`, section Status). Every figure below comes from the release run unless its row names another run.

## Targets and results

The release run is `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` and `make handoff NUM_CORES=8` on a clean clone of commit 1c16ff9. Both sign-off runs found every figure as `runs/signoff.csv` records it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass | `signoff run signoff/mtc_partition.toml --release`, release 1.0 (`runs/2026-12-21-release-1.0.rst`) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, DRC included | `signoff run signoff/mtc_top.toml --release`, release 1.0 (`runs/2026-12-21-release-1.0.rst`) |
| Core clock, partition | 7.30 ns (137 MHz), slack at least 0 in every mode and corner | setup +0.203 ns (slow), +0.463 ns (fast). Hold +0.087 ns (fast), +0.273 ns (slow). Shift setup +4.081 ns. TNS 0 | partition sign-off, release 1.0 (`runs/2026-12-21-release-1.0.rst`) |
| Core clock, top (partitions by their Liberty views) | 7.30 ns, slack at least 0 | setup +0.485 ns (slow), +2.349 ns (fast). Hold +0.065 ns (fast), +0.226 ns (slow). Shift setup +3.614 ns. TNS 0 in every mode | top sign-off, release 1.0 (`runs/2026-12-21-release-1.0.rst`) |
| Core clock, flat (top with four partition netlists and their extractions) | slack at least 0 | 10 of 10 mode and corner sessions pass: setup +0.289 ns (slow), hold +0.054 ns (fast), TNS 0 | `scripts/flat_timing`, release 1.0 (`runs/2026-12-21-release-1.0.rst`) |
| Input rate, evenly spread pixels | at least 990 events per 1,000 cycles | 1000 | bench, run test=workload, both sign-off runs of release 1.0 (`runs/2026-12-21-release-1.0.rst`) |
| One partition, distinct pixels hit every frame | at most 2.0 cycles per event | 2.00 | bench, run test=partition, release 1.0 (`runs/2026-12-21-release-1.0.rst`) |
| Hot pixel | at most 4.0 cycles per event | 2.50 | bench, run test=hot, release 1.0 (`runs/2026-12-21-release-1.0.rst`) |
| Memory BIST through the TAP | pass within 50,000 core cycles | RTL 10,835 (bench). Gate level 10,506 on the routed netlists of both levels at zero delay, and a fault run that reports exactly the two macros with stuck cells and their addresses. 10,506 also with the slow corner's SDF delays on sign-off's netlists | run test=bist and `scripts/bist_gatesim`, release 1.0 (`runs/2026-12-21-release-1.0.rst`). The SDF run at commit 1bf7e42 on the release's sign-off outputs (`runs/2026-12-21-bist-sdf.rst`) |
| Latency, input to last accumulator write | at most 14 cycles without contention | 14 (15 when all four updates share one bank, counted as contention) | `tests/latency/run.sh`, release 1.0 (`runs/2026-12-21-release-1.0.rst`) |
| Readout stall at a period end | stated in the specification | 313 to 319 cycles with `res_tready` high, 311 to 950 under back-pressure | bench at commit b0ac670 (`runs/2026-12-21-readout-stall.rst`) |
| Mutants caught | 85% overall, 70% control | top 86.7% and 95.0% control. Partition 93.3% and 85.0%. Every survivor named in `tb/README.rst` | both sign-off runs, release 1.0 (`runs/2026-12-21-release-1.0.rst`) |
| Coverage | 90% of lines and branches | top 100% lines, 99.6% branches. Partition 100% and 100% | both sign-off runs, release 1.0 (`runs/2026-12-21-release-1.0.rst`) |
| Scan chains | 16, lengths within 5% | 16 chains of 877 or 878 flip-flops (0.1% apart), 4 partition segments of 654, a lockup latch at every segment end and clock change | `scripts/check_scan`, release 1.0 (`runs/2026-12-21-release-1.0.rst`) |
| Scan-only wiring, counted in full | at most 8% of routed wirelength | **fails**: partition 8.22%, top 11.51%, flat 9.28% (chains, scan-enable and `scan_mode` trees) | `scripts/check_scan_wire`, release 1.0 (`runs/2026-12-21-release-1.0.rst`) |
| Partition utilization | 54% on the final database | 54.40% (check band 52 to 56%) | partition sign-off and `scripts/check_utilization`, release 1.0 (`runs/2026-12-21-release-1.0.rst`) |
| Clock insertion delay, skew, flat | at most 5.1 ns, at most 0.6 ns | insertion 4.586 ns, register skew 0.482 ns (slow). Partition alone 0.324 ns | `scripts/clock_tree`, release 1.0 (`runs/2026-12-21-release-1.0.rst`) |
| Hold buffers | at most 10% of cell area | partition 1.94%, top 4.04% | `scripts/check_hold_buffers`, release 1.0 (`runs/2026-12-21-release-1.0.rst`) |
| Static IR drop | partition 0.6%, top 1.0% at the heavier workload's power | partition 0.080% (0.96 mV) at 43.46 mW over the BIST run. Top 0.355% (4.26 mV) at 202.2 mW over the BIST run (typical SRAM views, estimate) | both sign-off runs, release 1.0 (`runs/2026-12-21-release-1.0.rst`) |
| Heavier workload named for power | the heavier of the sustained workload and all-macro BIST | BIST 216.7 mW against 136.9 mW for the sustained workload (typical corner, estimate). Both sign-off configurations name test=bist | `scripts/ir_drop_workloads`, release 1.0 (`runs/2026-12-21-release-1.0.rst`) |
| DRC and LVS | no violation | partition 0 DRC, LVS clean. Top 0 DRC in every deck, LVS clean with the partition as signed off | both sign-off runs, release 1.0 (`runs/2026-12-21-release-1.0.rst`) |
| Router violations | none | partition 0, top 0 | both sign-off runs, release 1.0 (`runs/2026-12-21-release-1.0.rst`) |
| Cells | partition at most 32,000, top at most 24,000 | partition 16,774 synthesized, 20,650 placed. Top 15,578 synthesized, 21,421 placed. 77,940 across all levels | both sign-off runs, release 1.0 (`runs/2026-12-21-release-1.0.rst`) |
| Outlines (frozen) | partition at most 1,350,400 um2, top at most 7,426,100 um2 | partition die 1,423.20 x 948.80 um (1,350,332 um2). Top die 5,881.92 x 1,262.52 um (7,426,042 um2) | both sign-off runs (goals), release 1.0 (`runs/2026-12-21-release-1.0.rst`) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC per mode, scan chain definition | every view of both levels written, the stand-alone SDC read back on the hand-off views alone in every mode with no unmatched object or unconstrained endpoint | `make handoff`, release 1.0 (`runs/2026-12-21-release-1.0.rst`) |

## Using the repository

The build needs the tools of the `chip` machine image: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, the IHP SG13G2 PDK in `$PDK_ROOT`, and `signoff`, the project's sign-off command, which judges every level. Only its SIGNOFF PASS counts as signed off. `build/` holds all results and is never committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's unit tests, the latency simulation, the unit testbenches of the history loop and the scatter-add with their mutated copies, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition's flow through global placement with its constraint, macro and supply checks, `signoff run --early` at both levels, the floorplan, scan and reset checks, each with a bad case that must fail, and the comparison of the bench's memory models with the kit's |
| `make partition-place`, `make top-place` | Synthesis, scan, floorplan, power grid and placement of a level |
| `make partition-eco`, `make top-eco` | The ECO stage on a routed level: clock-branch balancing, electrical, setup and hold repair (doc/floorplan.rst) |
| `make all` | Both levels through routing, ECO and GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode and corner and the scan chain definition into `build/handoff/`, checked against the sign-off run that judged the same files (doc/handoff.rst) |
| `make signoff` | Every level to GDS, with the partition's `signoff run` beside the top's flow, then the top's beside the project's checks on the databases and netlists, and last the flat checks (flat timing, clock tree, workload power) on both sign-off outputs. `SIGNOFF_FLAGS=--release` makes both runs hold their figures to `runs/signoff.csv` |
| `make unit` | The unit testbenches, each also on its mutated copy |

CI runs `.ci/run`, which installs what it needs and calls `make ci`. A clean clone of commit 6c8f0f8, with an empty home folder, passed it with 14 of 14 steps in 480 s (`runs/2026-12-21-release-1.0.rst`, section After the release).

## Documents

The design is specified in `doc/` (reStructuredText): `doc/specification.rst`, `doc/interface.rst` (ports, registers, TAP instructions and behaviour, written to verify from), `doc/floorplan.rst`, `doc/constraints.rst`, `doc/test.rst`, `doc/checks.rst`, `doc/design_review.rst`, `doc/integration.rst` and `doc/handoff.rst`. Run records are in `runs/`, with the run table `runs/runs.csv` and sign-off's recorded figures in `runs/signoff.csv`.

## Open

- Scan-only wiring counted in full misses 8% at both levels and flat (`signoff/pending`, row `check_scan_wire`). At the top the chain wiring alone is 154.6 mm (8.08%), most of it the 16 chains' runs from the west-edge scan ports, where the requirements put them, to their partitions and back. The scan-enable tree (3.19%) and the `scan_mode` tree (0.24%) bring the top to 11.51%. In the partition the scan-enable tree (4.30%) and the chain wiring (3.92%) are close to the shortest tree and tour that its 2,616 flip-flops allow (an estimate). Three trials of the partition's chain order, judged at placement, gained at most 0.02 points (`runs/2026-12-21-top-closure.rst`), and no re-pinned top was built.
- The static test nets (`scan_en`, `scan_mode`) get their buffer trees from the flow's repair, not from a scripted tree along the strip. They meet every slew and capacitance limit at sign-off.
- The top's LEF blocks TopMetal2 over the whole block, the supply tap pins included. Each tap pin reaches the block's edge, but a chip router may need the blockage cut back at the taps.
- Latency is 15 cycles when all four updates of an event fall in one bank (counted as contention).
- The gate-level BIST with delays ran at the slow corner only, in Icarus, which checks no setup or hold time (`runs/2026-12-21-bist-sdf.rst`). It is not part of `make signoff` (`make bist-sdf`, 31 minutes on one thread), and the release ran the zero-delay runs only.
- The flow and sign-off read the platform's standard-cell Liberty, revision 0.1.3, while `$PDK_ROOT` holds 0.1.4. The hand-off constraint check reads 0.1.4 and finds every mode met with less margin, at worst 0.052 ns less setup slack in the partition and 0.099 ns at the top (`runs/2026-12-21-release-1.0.rst`, section Hand-off).

## Release 1.0

Release 1.0 is commit 1c16ff9, tagged `v1.0`. Its run is recorded in `runs/2026-12-21-release-1.0.rst`: a `make signoff` and a `make handoff` from a clean clone, SIGNOFF PASS at both levels, every project check passed but the scan-wiring miss above, and every hand-off view written and checked. The later commits add the bench's stall report, `scripts/clock_tree`'s report of the slow clocks and the gate-level BIST with SDF delays (`make bist-sdf`), and change comments and documents. They change no input of a flow stage. The bench's new figures were added to `runs/signoff.csv` by `signoff run --only bench --record` at both levels, which left every other recorded figure as it was.
