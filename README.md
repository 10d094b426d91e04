# kindersley-mtc

A sparse-event multi-tau correlator for an XPCS detector readout chip, implemented in IHP SG13G2 at a 137 MHz core clock. The block reduces the photon-event lists of one 64 x 32-pixel sensor tile to multi-tau correlation sums: four sorted event streams are merged, each event is classified into one of 16 q-rings, paired with the last four events on its pixel, and the count products are added into 32 lag bins per ring. The results leave on a 64-bit AXI4-Stream once per accumulation period. The block is built in two levels: the partition `mtc_partition` (512 pixels, four SRAMs) is hardened once and placed four times, and the top `mtc_top` holds the merge, the event bus, the result collector with its two SRAMs, the register port, an IEEE 1149.1 TAP and the memory BIST controller.

![Routed top level: four partitions (drawn from their LEF) in a row over the south strip](runs/2026-12-21-top-route.png)

![Routed partition: the memory column on the west edge](runs/2026-12-21-partition-route.png)

**Status: the partition is signed off; the top is not.** The RTL is frozen at commit dfcbcb5 (`doc/specification.rst`, section Status). Both levels are routed to GDS through an ECO stage on the routed database. The partition's whole `signoff` run says SIGNOFF PASS (`runs/2026-12-21-partition-signoff-4.rst`). The top's whole run (SIGNOFF FAIL) and the final top's run without DRC are recorded in `runs/2026-12-21-top-signoff.rst`; what is open stands in `signoff/pending` and under "Open" below. Every figure below names the run that gave it.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass | `signoff run signoff/mtc_partition.toml --record`, runs/2026-12-21-partition-signoff-4.rst |
| Top sign-off | SIGNOFF PASS | not signed off. Whole run (top after its first ECO): SIGNOFF FAIL, 25 pass; failed electrical (1 pin), clocks (12 clock pins over 150 ps), rtl and equiv (a configuration error) and drc (10 well markers between the collector memories). The final top fixes all but DRC: 27 of 27 checks run without DRC pass (SIGNOFF PARTIAL). The top rebuilt with the memory gap: whole run 28 pass, DRC clean; its one real miss is 2 slew pins on the scan_mode net (pending) | runs/2026-12-21-top-signoff.rst |
| Core clock, partition | 7.30 ns (137 MHz), slack at least 0 in every mode and corner | setup +0.158 ns (slow), +0.465 ns (fast); hold +0.090 ns (fast), +0.237 ns (slow); TNS 0 | partition sign-off run 4 |
| Core clock, top (partitions by their Liberty views) | 7.30 ns, slack at least 0 | setup +0.542 ns (slow), +2.307 ns (fast); hold +0.048 ns (fast), +0.171 ns (slow); TNS 0 in every mode | top sign-off without DRC, runs/2026-12-21-top-signoff.rst |
| Core clock, flat (top with four partition netlists and their extractions) | slack at least 0 | 10 of 10 mode and corner sessions pass: setup +0.361 ns (slow), hold +0.041 ns (fast) | scripts/flat_timing on the sign-off outputs (doc/checks.rst) |
| Input rate, evenly spread pixels | at least 990 events per 1,000 cycles | 1000 | bench, run test=workload (both sign-off runs) |
| One partition, distinct pixels hit every frame | at most 2.0 cycles per event | 2.00 | bench, run test=partition |
| Hot pixel | at most 4.0 cycles per event | 2.50 | bench, run test=hot |
| Memory BIST through the TAP | pass within 50,000 core cycles | RTL 10,657; gate level 10,506 (routed netlists of both levels) | run test=bist; scripts/bist_gatesim on the routed netlists |
| Latency, input to last accumulator write | at most 14 cycles without contention | 14 (13 when no two updates share a bank; 15 when all four share one bank, counted as contention) | tests/latency/run.sh |
| Mutants caught | 26 of 30 overall, 14 of 20 control | top 26 of 30 and 18 of 20; partition 27 of 30 (90%) and 17 of 20 (85%) | `signoff run ... --only mutants`; partition sign-off run 4 |
| Coverage | 90% of lines and branches | top 100% lines, 99.6% branches; partition 100% and 100% | sign-off runs; CI runs coverage at both levels |
| Scan chains | 16, lengths within 5% | 16 chains of 877 or 878 flip-flops (0.1% apart), 4 partition segments of 654, a lockup latch at every segment end and clock change | scripts/check_scan on the final databases (doc/checks.rst) |
| Scan-only wiring | at most 8% of routed wirelength | partition 2.96%, top 7.20% (scan enable trees not counted: 4.33% and 3.25%) | scripts/check_scan_wire on the routed databases |
| Partition utilization | 54% on the final database | 54.01% (339,659 um2 of cells and 378,894 um2 of memories on a core of 1,330,509 um2) | partition sign-off run 4 |
| Clock insertion delay, skew, flat | at most 5.1 ns, at most 0.6 ns | insertion 4.518 ns passes; register skew 0.702 ns fails (each partition's registers alone spread 0.600 ns) | scripts/clock_tree on the sign-off outputs |
| Hold buffers | at most 10% of cell area | partition 1.97%, top 3.13% | scripts/check_hold_buffers on the routed databases |
| Static IR drop | partition 0.6%, top 1.0% at the heavier workload's power | partition 0.080% (VDD) at 42.59 mW over the BIST run; top 0.251% (VSS) at 198.9 mW over the BIST run | partition sign-off run 4; top sign-off run |
| Heavier workload named for power | the heavier of the sustained workload and all-macro BIST | BIST 212.1 mW against 132.2 mW for the sustained workload (typical corner, activity from gate-level runs; estimate); both sign-off configurations name test=bist and pass | scripts/ir_drop_workloads |
| DRC and LVS | no violation | partition: 0 DRC (862 rules), LVS clean; top LVS clean with the partition as signed off; top DRC: 10 well markers between the collector memories, then 0 on the top rebuilt with a 5.17 um gap | sign-off runs |
| Router violations | none | partition 0; top 0 | sign-off runs (routing) |
| Cells | partition at most 32,000, top at most 24,000 | partition 16,774 synthesized, 20,168 placed; top 15,578 synthesized, 15,016 logic cells, 21,141 placed; 77,940 across all levels | sign-off runs |
| Outlines (frozen) | partition 1.5:1 at 54% | partition die 1,423.20 x 948.80 um, core 1,413.60 x 941.22 um; top die 5,881.92 x 1,262.52 um | doc/floorplan.rst; runs above |

## Using the repository

The build needs the tools of the `chip` machine image: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, the IHP SG13G2 PDK in `$PDK_ROOT`, and `signoff`, the project's sign-off command, which judges every level; only its SIGNOFF PASS counts as signed off. `build/` holds all results and is never committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's unit tests, the latency simulation, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition's flow through global placement with its constraint, macro and supply checks, `signoff run --early` at both levels, the floorplan, scan and reset checks, each with a bad case that must fail, and the comparison of the bench's memory models with the kit's |
| `make partition-place`, `make top-place` | Synthesis, scan, floorplan, power grid and placement of a level |
| `make partition-eco`, `make top-eco` | The ECO stage on a routed level (doc/floorplan.rst, Running the flow) |
| `make all` | Both levels through routing, ECO and GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and the scan chain definition into `build/handoff/` |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run` in full at each level (partition first) and the project's own checks, flat timing, clock tree, gate-level BIST and workload power among them |

CI runs `.ci/run`, which installs what it needs and calls `make ci`. Its last clean-clone run is given in the closing note of the issue that landed it.

## Documents

The design is specified in `doc/` (reStructuredText): `doc/specification.rst`, `doc/interface.rst` (ports, registers and behaviour, written to verify from), `doc/floorplan.rst`, `doc/constraints.rst`, `doc/test.rst`, `doc/checks.rst`, `doc/design_review.rst` and `doc/integration.rst`. Run records are in `runs/`, with the run table `runs/runs.csv` and sign-off's recorded figures in `runs/signoff.csv`.

## Open

- Top DRC: the whole top run (2 h 3 min, 7,374 s of it DRC) found 10 markers (2 NW.b1, 4 NBL.c, 4 NBL.d) in a 0.37 um sliver between the two collector memories, which stood on adjacent sites. `flow/mtc_top/macros.tcl` now puts them 5.17 um apart. Every top figure in the table above comes from the databases of commit c421506 with the old gap, whose run without DRC passed all 27 checks that it ran.
- Rebuilt top (with the gap, `runs/2026-12-21-top-signoff.rst`, last section): its whole run with `--record` ended SIGNOFF FAIL with 28 checks passed, DRC clean (every deck, 5,196 s) but failed on the stale pending row for the old well markers (since removed), setup +0.379 ns, hold +0.021 ns. Electrical fails on 2 slew pins of the `scan_mode` net (2.865 ns against 2.507 ns), which the flow's constraints hold by case analysis so that no repair buffers it (`signoff/pending`, row mtc_top:electrical). Leaving `scan_mode` free in `flow/mtc_top/flow.sdc` is the fix, and it redoes the top from synthesis.
- Flat clock skew: 0.702 ns over the registers of both levels at the slow corner against 0.6 ns (`signoff/pending`, row `clock_tree`). Each partition's own registers spread over 0.600 ns (3.87 to 4.52 ns), so the partition's tree must be balanced more tightly, which means redoing the partition from its clock tree; the top's registers then need to arrive later as well. Insertion delay (4.518 ns) passes.
- The ECO's report line for worst slack reads sign-off's extraction factor at every corner, so its hold figure at the fast corner is optimistic; sign-off judges hold at each corner with its own factors.
- Latency is 15 cycles when all four updates of an event fall in one bank (counted as contention).
- Mutants: the top's 26 of 30 meets the bar with no margin. Survivors whose effect cannot reach a port are explained in `tb/README.rst`.
- Hand-off views: `make handoff` wrote both levels' views into `build/handoff/` from the databases of commit c421506, whose top still has the 0.37 um memory gap; they are to be written again once the top is rebuilt.
