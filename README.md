# kindersley-mtc

A sparse-event multi-tau correlator for an XPCS detector readout chip, implemented in IHP SG13G2 at a 137 MHz core clock. The block reduces the photon-event lists of one 64 x 32-pixel sensor tile to multi-tau correlation sums: four sorted event streams are merged, each event is classified into one of 16 q-rings, paired with the last four events on its pixel, and the count products are added into 32 lag bins per ring. The results leave on a 64-bit AXI4-Stream once per accumulation period. The block is built in two levels: the partition `mtc_partition` (512 pixels, four SRAMs) is hardened once and placed four times, and the top `mtc_top` holds the merge, the event bus, the result collector with its two SRAMs, the register port, an IEEE 1149.1 TAP and the memory BIST controller.

![Placed top level: four partitions in a row over the south strip](runs/2026-12-20-top-place.png)

**Status: not signed off.** Both levels are synthesized and placed at full size with scan; the partition is through its clock tree and global route. No level has a whole `signoff` run with SIGNOFF PASS yet. The table below gives each target, the result measured so far and the run that gave it; every open item is listed in `signoff/pending` or under "Open" below.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 7.30 ns (137 MHz) | placed setup slack partition +0.417 ns, top +0.451 ns (func, slow corner, before scan) | runs/2026-12-20-partition-place.rst, runs/2026-12-20-top-cts.rst |
| Input rate, evenly spread pixels | at least 990 events per 1,000 cycles | 1000 | `signoff run signoff/mtc_top.toml --only bench`, run test=workload |
| One partition, distinct pixels hit every frame | at most 2.0 cycles per event | 2.00 | same, run test=partition |
| Hot pixel | at most 4.0 cycles per event | 2.50 | same, run test=hot |
| Memory BIST through the TAP | pass within 50,000 core cycles | pass, 10,657 cycles (RTL) | same, run test=bist |
| Latency, input to last accumulator write | at most 14 cycles | 14 (13 when no two of an event's updates share a bank) | tests/latency/run.sh |
| Mutants caught | 26 of 30 overall, 14 of 20 control | top 26 of 30 and 18 of 20, partition 27 of 30 and 17 of 20 | `signoff run signoff/<level>.toml --only mutants` |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches (top) | `signoff run signoff/mtc_top.toml --only coverage` |
| Scan chains | 16, lengths within 5% | 16 chains of 893 or 894 flip-flops, 4 segments of 661 or 662 per partition | scripts/check_scan on the placed databases |
| Scan-only wiring | at most 8% of routed wirelength | estimate 3.2% partition, 7.6% top (half-perimeter, placed) | doc/test.rst |
| Partition utilization | 54% on the final database | not measured on a final database | scripts/check_utilization |
| Clock insertion delay, skew | at most 5.1 ns, at most 0.6 ns | not measured on a built top tree | scripts/clock_tree |
| Hold buffers | at most 10% of cell area | not measured on a final database | scripts/check_hold_buffers |
| Static IR drop | 2% per rail at 1.25 x the heavier workload (top 1.0%, partition 0.6% at the workload's own power) | not run | signoff ir |
| Cells | partition at most 32,000, top at most 24,000 | synthesized 16,778 and 15,584 | flow synthesis reports |

## Using the repository

The build needs the tools of the `chip` machine image: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, the IHP SG13G2 PDK in `$PDK_ROOT`, and `signoff`, the project's sign-off command, which judges every level. `build/` holds all results and is never committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's unit tests, the latency simulation, `signoff run --only lock,design,bench,mutants` at both levels, the partition's flow through global placement with its constraint, macro and supply checks, `signoff run --early` at both levels, the floorplan, scan and reset checks, each with a bad case that must fail, and the comparison of the bench's memory models with the kit's |
| `make partition-place`, `make top-place` | Synthesis, scan, floorplan, power grid and placement of a level |
| `make all` | Both levels through routing to GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and the scan chain definition into `build/handoff/` |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run` in full at each level and the project's own checks |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.

## Documents

The design is specified in `doc/` (reStructuredText): `doc/specification.rst`, `doc/interface.rst` (ports, registers and behaviour, written to verify from), `doc/floorplan.rst`, `doc/constraints.rst`, `doc/test.rst`, `doc/checks.rst`, `doc/design_review.rst` and `doc/integration.rst`. Run records are in `runs/`, with the run table `runs/runs.csv`.

## Open

- No routed database, GDS or whole `signoff` run exists yet at either level, so slack with extracted parasitics, clocks, electrical rules, power, IR drop, DRC and LVS are not judged.
- The top's clock tree by design (trunk down the west margin) is not yet measured against the 5.1 ns insertion and 0.6 ns skew limits.
- The RTL is not frozen, and coverage is not yet in CI.
