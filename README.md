# kindersley-mtc

A sparse-event multi-tau correlator for an XPCS detector readout chip, implemented in IHP SG13G2 at a 137 MHz core clock. The block reduces the photon-event lists of one 64 x 32-pixel sensor tile to multi-tau correlation sums. Four sorted event streams are merged, each event is classified into one of 16 q-rings, paired with the last four events on its pixel, and the count products are added into 32 lag bins per ring. The results leave on a 64-bit AXI4-Stream once per accumulation period. The block is built in two levels: the partition `mtc_partition` (512 pixels, four SRAMs) is hardened once and placed four times, and the top `mtc_top` holds the merge, the event bus, the result collector with its two SRAMs, the register port, an IEEE 1149.1 TAP and the memory BIST controller.

![Routed top level of release 1.1 (the candidate's database, byte for byte the release's), drawn from its merged GDS by make top-gds-picture: four partitions in a row over the south strip, the SRAMs in tan with the collector memories at the east end, and the standard cells shaded by their share of each 20 um square, from light (under 20%) to dark (80% or more)](runs/2026-12-22-top-final-density.png)

**Status: not signed off. Release 1.1 (commit 6214846) passes sign-off at both levels, with one listed miss.** The scan wiring was rebuilt for release 1.1: each chain now carries the top's flip-flops on its way to its partition and back, the partitions' scan pins sit at their south-west corners, the scan-enable trees are built by script, and both levels are placed a second time after stitching. A `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` from a clean clone of 6214846, with the locked limits beside it, gave SIGNOFF PASS at `mtc_partition` (30 checks) and at `mtc_top` (31 checks, DRC included), with the lock and record checks passing, and every project check passed but one; `make handoff` then passed (`runs/2026-12-22-release-1.1.rst`). The scan-only wiring of the block is 8.10% of its routed wire against 8%, down from 9.28% in release 1.0. It stands in `signoff/pending` and under "Open" below, after four levers were built and a fifth was measured. The design counts as signed off only when every level passes and every project check passes. The RTL is frozen at commit dfcbcb5 (`doc/specification.rst`, section Status). Every figure below comes from the release 1.1 run unless its row names another run.

## Targets and results

The release run is `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` and `make handoff NUM_CORES=8` from a clean clone of commit 6214846. Every figure equals that of the release 1.1 (`runs/2026-12-22-release-1.1.rst`), whose `--record` run wrote `runs/signoff.csv`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, lock and record included | `signoff run signoff/mtc_partition.toml --release`, release 1.1 (`runs/2026-12-22-release-1.1.rst`) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks pass, DRC, lock and record included | `signoff run signoff/mtc_top.toml --release`, release 1.1 (`runs/2026-12-22-release-1.1.rst`) |
| Core clock, partition | 7.30 ns (137 MHz), slack at least 0 in every mode and corner | setup +0.189 ns (slow), +0.505 ns (fast). Hold +0.075 ns (fast), +0.264 ns (slow). Shift setup +4.582 ns. TNS 0 | partition sign-off, release 1.1 (`runs/2026-12-22-release-1.1.rst`) |
| Core clock, top (partitions by their Liberty views) | 7.30 ns, slack at least 0 | setup +0.283 ns (slow), +2.163 ns (fast). Hold +0.099 ns (fast), +0.345 ns (slow). Shift setup +3.756 ns. TNS 0 in every mode | top sign-off, release 1.1 (`runs/2026-12-22-release-1.1.rst`) |
| Core clock, flat (top with four partition netlists and their extractions) | slack at least 0 | 10 of 10 mode and corner sessions pass: setup +0.219 ns (slow), hold +0.052 ns (fast), TNS 0 | `scripts/flat_timing`, release 1.1 (`runs/2026-12-22-release-1.1.rst`) |
| Input rate, evenly spread pixels | at least 990 events per 1,000 cycles | 1000 | bench, run test=workload, both sign-off runs (`runs/2026-12-22-release-1.1.rst`) |
| One partition, distinct pixels hit every frame | at most 2.0 cycles per event | 2.00 | bench, run test=partition (`runs/2026-12-22-release-1.1.rst`) |
| Hot pixel | at most 4.0 cycles per event | 2.50 | bench, run test=hot (`runs/2026-12-22-release-1.1.rst`) |
| Memory BIST through the TAP | pass within 50,000 core cycles | RTL 10,835 (bench). Gate level 10,506 on the routed netlists of both levels at zero delay and with the slow corner's SDF delays, and a fault run that reports exactly the two macros with stuck cells and their addresses | run test=bist and `scripts/bist_gatesim`, `make bist-sdf` on the candidate's netlists, which are the release's byte for byte (`runs/2026-12-22-release-1.1.rst`) |
| Latency, input to last accumulator write | at most 14 cycles without contention | 14 (15 when all four updates share one bank, counted as contention) | `tests/latency/run.sh` (`runs/2026-12-22-release-1.1.rst`) |
| Readout stall at a period end | stated in the specification | 313 to 319 cycles with `res_tready` high, 311 to 950 under back-pressure | bench (`runs/2026-12-22-release-1.1.rst`), and `runs/2026-12-21-readout-stall.rst` |
| Mutants caught | 85% overall, 70% control | top 86.7% and 95.0% control. Partition 93.3% and 85.0%. Every survivor named in `tb/README.rst` | both sign-off runs (`runs/2026-12-22-release-1.1.rst`) |
| Coverage | 90% of lines and branches | top 100% lines, 99.6% branches. Partition 100% and 100% | both sign-off runs (`runs/2026-12-22-release-1.1.rst`) |
| Scan chains | 16, lengths within 5% | 16 chains of 869 to 885 flip-flops (1.8% apart), each through a top segment out, a partition segment of 654 and a top segment back, 45 lockup latches at the top at every segment end and clock change | `scripts/check_scan` (`runs/2026-12-22-release-1.1.rst`) |
| Scan-only wiring, counted in full | at most 8% of the block's routed wirelength | **fails**: 480.9 of 5,936.4 mm, 8.10% flat (release 1.0: 9.28%). The levels' parts, not judged: partition 7.01%, top 10.46% | `scripts/check_scan_wire` (`runs/2026-12-22-release-1.1.rst`), `runs/2026-12-21-scan-wire-attempts.rst` |
| Partition utilization | 54% on the final database | 54.51% (check band 52 to 56%) | partition sign-off and `scripts/check_utilization` (`runs/2026-12-22-release-1.1.rst`) |
| Clock insertion delay, skew, flat | at most 5.1 ns, at most 0.6 ns | insertion 4.445 ns, register skew 0.506 ns (slow). Partition alone 0.280 ns. Shift-mode hold into and out of each partition at least 0.505 ns (slow) and 0.214 ns (fast) | `scripts/clock_tree` (`runs/2026-12-22-release-1.1.rst`) |
| Hold buffers | at most 10% of cell area | partition 1.81%, top 2.82% | `scripts/check_hold_buffers` (`runs/2026-12-22-release-1.1.rst`) |
| Static IR drop | partition 0.6%, top 1.0% at the heavier workload's power | partition 0.088% (1.05 mV) at 44.04 mW over the BIST run. Top 0.359% (4.31 mV) at 204.6 mW over the BIST run (typical SRAM views, estimate) | both sign-off runs (`runs/2026-12-22-release-1.1.rst`) |
| Heavier workload named for power | the heavier of the sustained workload and all-macro BIST | BIST 219.0 mW against 139.6 mW for the sustained workload (typical corner, estimate). Both sign-off configurations name test=bist | `scripts/ir_drop_workloads` (`runs/2026-12-22-release-1.1.rst`) |
| DRC and LVS | no violation | partition 0 DRC, LVS clean. Top 0 DRC in every deck, LVS clean with the partition as signed off | both sign-off runs (`runs/2026-12-22-release-1.1.rst`) |
| Router violations | none | partition 0, top 0 | both sign-off runs (`runs/2026-12-22-release-1.1.rst`) |
| Cells | partition at most 32,000, top at most 24,000 | partition 16,774 synthesized, 20,706 placed. Top 15,578 synthesized, 21,158 placed. 77,940 across all levels | both sign-off runs (`runs/2026-12-22-release-1.1.rst`) |
| Outlines (frozen) | partition at most 1,350,400 um2, top at most 7,426,100 um2 | partition die 1,423.20 x 948.80 um (1,350,332 um2). Top die 5,881.92 x 1,262.52 um (7,426,042 um2) | both sign-off runs (goals) (`runs/2026-12-22-release-1.1.rst`) |
| Abstract views | LEF pins reachable | every pin shape of both LEFs is clear of the blockage on its layer (0 of 339 and 0 of 341 covered, against all of them in release 1.0) | `scripts/check_lef_pins` (`runs/2026-12-21-lef-pins.rst`) |
| Antenna ratios across the partitions' edges | kit's antenna rules on the merged top | one gate at 205.2 against 200 (1.026 times) in a stricter copy of the kit's deck, within the 1.1 times that the guidance lets stand; the kit's deck itself reports no item | `scripts/antenna_deck`, added after the release commit and run on its top GDS; the kit's deck by hand (`runs/2026-12-22-release-1.1.rst`) |
| `scan_en` timing, flat | settles before the next shift edge with the tester's 10 ns | all 14,191 scan-enable pins, 12.44 ns from the port (slow), setup slack 16.49 ns, hold 0.262 ns (fast) | `scripts/scan_enable_timing`, added after the release commit and run on its outputs (`runs/2026-12-22-release-1.1.rst`) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC per mode, scan chain definition | every view of both levels written by `make handoff` and checked: the stand-alone SDC read back in every mode with no unmatched object or unconstrained endpoint (with the kit's Liberty 0.1.4, setup 0.141 ns in the partition and 0.264 ns at the top, hold 0.052 and 0.049 ns), the flattened chain definition traced through the hand-off netlists, and every LEF pin clear of the blockage. Since 09c57e7 each LEF pin also carries its gate and diffusion area, checked against the database | `make handoff` (`runs/2026-12-22-release-1.1.rst`) |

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

CI runs `.ci/run`, which installs what it needs and calls `make ci`. A clean clone of commit 715ee3a, with an empty home folder, passed it with 14 of 14 steps in 385 s.

## Documents

The design is specified in `doc/` (reStructuredText): `doc/specification.rst`, `doc/interface.rst` (ports, registers, TAP instructions and behaviour, written to verify from), `doc/floorplan.rst`, `doc/constraints.rst`, `doc/test.rst`, `doc/checks.rst`, `doc/design_review.rst`, `doc/integration.rst` and `doc/handoff.rst`. Run records are in `runs/`, with the run table `runs/runs.csv` and sign-off's recorded figures in `runs/signoff.csv`.

## Open

- Scan-only wiring counted in full is 8.10% of the block's routed wire against 8% (`signoff/pending`, row `check_scan_wire`), down from 9.28% in release 1.0. Four levers were built: chains along their runs with return segments, the partitions' scan pins at their south-west corners, scripted scan-enable trees and a second placement after stitching. Functional shift links were measured and not built (4.0 mm estimated, `runs/2026-12-21-scan-wire-shift-paths.rst`). What remains is the scan-enable trees (56.0 mm at the top and 39.9 mm in each partition, routed) and the top chains' runs from the west-edge ports to the partitions, which the 5% chain balance lengthens: balancing the chains of `u_partition0` cost about 10 mm, estimated (`runs/2026-12-21-scan-wire-attempts.rst`).
- The scripted scan-enable trees are up to 20 levels deep in the partition and 24 at the top, so `scan_en` reaches its last pin later than through the repair's tree. No sign-off mode times it, since every mode holds it by case analysis. `scripts/scan_enable_timing` times the whole tree flat and passes on release 1.1's outputs (12.44 ns from the port, 16.49 ns of setup slack), but it was added after the release commit, so the release's own `make signoff` did not run it.
- Latency is 15 cycles when all four updates of an event fall in one bank (counted as contention).
- The gate-level BIST with delays ran at the slow corner only, in Icarus, which checks no setup or hold time, on the netlists of release 1.0 (`runs/2026-12-21-bist-sdf.rst`) and of the release 1.1 candidate, which equal release 1.1's (`runs/2026-12-22-release-1.1.rst`). It is not part of `make signoff` (`make bist-sdf`, 24 minutes on one thread).
- Sign-off's antenna check cannot see a net across a partition's edge. `scripts/antenna_deck`, added after the release commit, runs a stricter copy of the kit's antenna deck on the merged top: one gate, behind `u_collector/u_buffer1/u_macro/B_DIN[21]`, stands at 205.2 against 200, within the 220 that the guidance lets stand for that copy, and the kit's deck itself reports none. A diode beside that pin would clear it; no ECO was made.
- With `--release`, sign-off leaves out the kit's extra DRC rules for a design of this size (590 rules ran at each level). The candidate's `--record` run, on the same databases, ran 862 rules at each level with no violation (`runs/2026-12-22-release-1.1-candidate.rst`). Neither run checked metal density, and the flow adds no metal fill.
- The flow and sign-off read the platform's standard-cell Liberty, revision 0.1.3, while `$PDK_ROOT` holds 0.1.4. In release 1.0 the hand-off constraint check read 0.1.4 and found every mode met with less margin, at worst 0.052 ns less setup slack in the partition and 0.099 ns at the top (`runs/2026-12-21-release-1.0.rst`, section Hand-off).

## Release 1.1

Release 1.1 is commit 6214846 (tag `v1.1` where tags are kept). Its run is recorded in `runs/2026-12-22-release-1.1.rst`: a `make signoff SIGNOFF_FLAGS=--release` and a `make handoff` from a clean clone with the locked limits beside it, SIGNOFF PASS at both levels with the lock and record checks, every project check passed but the scan-wiring miss above, and every hand-off view written and checked. It confirms the release 1.1 candidate (`runs/2026-12-22-release-1.1-candidate.rst`), a `make signoff SIGNOFF_FLAGS=--record` in a clone brought from b7190f2 to 27d3e81 through two fixes, whose databases and figures it gave again exactly. The scan-wiring attempts and their figures are in `runs/2026-12-21-scan-wire-attempts.rst`, and the review of the change in `doc/design_review.rst`, section Review of the scan-wiring change. The commits after 6214846 add `scripts/scan_enable_timing` and `scripts/antenna_deck` to `make signoff` and the pins' antenna areas to the hand-off LEFs (`scripts/lef_antenna`). They change no input of a flow stage.

## Release 1.0

Release 1.0 is commit 1c16ff9 (tag `v1.0` where tags are kept). Its run is recorded in `runs/2026-12-21-release-1.0.rst`: a `make signoff` and a `make handoff` from a clean clone, SIGNOFF PASS at both levels, every project check passed but the scan-wiring miss above, and every hand-off view written and checked. The commits after it up to 65cbf27 add the bench's stall report, `scripts/clock_tree`'s report of the slow clocks and the gate-level BIST with SDF delays (`make bist-sdf`), and change comments and documents. They change no input of a flow stage. The release 1.1 work that follows rebuilds both levels. The bench's new figures were added to `runs/signoff.csv` by `signoff run --only bench --record` at both levels, which left every other recorded figure as it was.
