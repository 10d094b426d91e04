# kindersley-mtc

A sparse-event multi-tau correlator for an XPCS detector readout chip, implemented in IHP SG13G2 at a 137 MHz core clock. The block reduces the photon-event lists of one 64 x 32-pixel sensor tile to multi-tau correlation sums: four sorted event streams are merged, each event is classified into one of 16 q-rings, paired with the last four events on its pixel, and the count products are added into 32 lag bins per ring. The results leave on a 64-bit AXI4-Stream once per accumulation period. The block is built in two levels: the partition `mtc_partition` (512 pixels, four SRAMs) is hardened once and placed four times, and the top `mtc_top` holds the merge, the event bus, the result collector with its two SRAMs, the register port, an IEEE 1149.1 TAP and the memory BIST controller.

![Placed top level: four partitions in a row over the south strip](runs/2026-12-20-top-place.png)

**Status: not signed off.** Both levels are synthesized, scan-stitched and placed at full size. The partition is routed and has had a whole `signoff` run (SIGNOFF FAIL: 20 checks pass, 9 fail, in `runs/2026-12-20-partition-signoff-1.rst`). The top has its scripted clock trunk and is not yet routed. The table below gives each target, the result measured so far and the run that gave it. Every miss of a sign-off check stands in `signoff/pending`, and what is not yet run is listed under "Open".

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition | 7.30 ns (137 MHz), slack at least 0 | setup -0.915 ns (19 BIST comparator endpoints; functional paths meet), hold +0.034 ns | whole sign-off run of the routed partition, runs/2026-12-20-partition-signoff-1.rst |
| Core clock, top | 7.30 ns | setup +0.111 ns and hold +0.029 ns after the scripted clock tree, with scan (placement parasitics); flat with the signed-off partition -1.045 ns in the partitions' BIST comparators (estimate) | runs/2026-12-20-top-clock-tree.rst, doc/checks.rst |
| Input rate, evenly spread pixels | at least 990 events per 1,000 cycles | 1000 | `signoff run signoff/mtc_top.toml --only bench`, run test=workload |
| One partition, distinct pixels hit every frame | at most 2.0 cycles per event | 2.00 | same, run test=partition |
| Hot pixel | at most 4.0 cycles per event | 2.50 | same, run test=hot |
| Memory BIST through the TAP | pass within 50,000 core cycles | RTL 10,657; gate level 10,506 (routed partition, top after its clock tree) | run test=bist; scripts/bist_gatesim (doc/checks.rst) |
| Latency, input to last accumulator write | at most 14 cycles without contention | 14 (13 when no two updates share a bank; 15 when all four share one bank, counted as contention) | tests/latency/run.sh |
| Mutants caught | 26 of 30 overall, 14 of 20 control | top 26 of 30 and 18 of 20, partition 27 of 30 and 17 of 20 | `signoff run signoff/<level>.toml --only mutants` |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches (top) | `signoff run signoff/mtc_top.toml --only coverage` |
| Scan chains | 16, lengths within 5% | 16 chains of 893 or 894 flip-flops, 4 partition segments of 661 or 662 | scripts/check_scan on the placed databases (doc/test.rst) |
| Scan-only wiring | at most 8% of routed wirelength | partition 3.03% routed, top 5.43% (estimate, not routed) | scripts/check_scan_wire (doc/checks.rst) |
| Partition utilization | 54% on the final database | 53.2% | scripts/check_utilization and the sign-off run |
| Clock insertion delay, skew | at most 5.1 ns, at most 0.6 ns | flat 4.83 ns and 0.617 ns over the registers of both levels (skew over the limit; estimate, top not routed); top alone 4.60 ns and 0.44 ns | scripts/clock_tree (doc/checks.rst); runs/2026-12-20-top-clock-tree.rst |
| Hold buffers | at most 10% of cell area | partition 0.33%, top 0.76% (top before routing) | scripts/check_hold_buffers |
| Static IR drop | partition 0.6%, top 1.0% at the heavier workload's power | partition 0.131% at 42.5 mW over the BIST run, the heavier workload (209 against 130 mW for the whole block, estimate); top not run | `signoff run signoff/mtc_partition.toml --only bench,power,ir` on the routed partition; scripts/ir_drop_workloads |
| DRC and LVS, partition | no violation | 1 DRC marker (NW.b1), 1 supply short | sign-off run of the partition |
| Cells | partition at most 32,000, top at most 24,000 | partition 16,774 synthesized and 19,612 placed; top 15,584 synthesized | sign-off run; flow synthesis report |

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

- Partition: the BIST comparators miss setup by 0.915 ns (a register stage after the port select is needed), one VDD to VSS short at the west edge of `u_accum0`'s macro, one NW.b1 DRC marker, slew and capacitance on the macros' BIST inputs and the accumulator read-data registers, one clock pin over 150 ps of slew. Each stands in `signoff/pending`.
- Top: not routed, so no GDS, DRC, LVS, extracted timing or whole `signoff` run exists. Flat timing also shows a shift-mode hold miss of 75 ps at `scan_in[5]`, and the flat register skew is 0.617 ns against 0.6 ns. Both stand in `signoff/pending` under the scripts' names.
- Hand-off views come from `make handoff` once both levels are routed. The RTL is not frozen.
