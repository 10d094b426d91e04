date,level,run,rtl,stage_reached,setup_worst_slack_ns,setup_tns_ns,hold_worst_slack_ns,overflow,drc,cell_area_um2,placed_instances,utilization_pct,record
2026-12-20,mtc_partition,checks on a stand-in with four deliberate faults,stand-in,global placement,,,,,,,,,2026-12-20-partition-checks.rst
2026-12-20,mtc_partition,placement on the planned outline 1353.60 x 902.40,0830d91,placement,0.514,0.000,,,,274419,19642,54.5,2026-12-20-partition-place.rst
2026-12-20,mtc_partition,placement on the resized outline 1383.36 x 922.24,0830d91,placement,0.417,0.000,,,,275570,19726,52.3,2026-12-20-partition-place.rst
2026-12-20,mtc_top,floorplan with pin constraints ahead of the partitions,0830d91,floorplan (failed),,,,,,,,,2026-12-20-top-floorplan.rst
2026-12-20,mtc_top,power grid with row slivers in the margins,0830d91,floorplan (failed),,,,,,,,,2026-12-20-top-floorplan.rst
2026-12-20,mtc_top,placement checks with the partition's scan outputs tied low,0830d91,global placement (failed),,,,,,,,,2026-12-20-top-floorplan.rst
2026-12-20,mtc_partition,clock tree with setup and hold repair,0830d91,clock tree,0.246,0.000,0.000,,,,,,2026-12-20-partition-place.rst
2026-12-20,mtc_top,placement with a partition view written before its clock tree,0830d91,placement,-3.518,-169.133,,,,307078,17666,,2026-12-20-top-place.rst
2026-12-20,mtc_top,placement with the partition view from its clock tree,0830d91,placement,0.678,0.000,,,,304609,17532,,2026-12-20-top-place.rst
2026-12-20,mtc_partition,global route with repair on the resized outline,0830d91,global route,0.004,0.000,0.000,0,,,,,2026-12-20-partition-grt.rst
2026-12-20,mtc_top,stock clock tree with repair,0830d91,clock tree,-0.072,-0.072,-0.097,,,,,,2026-12-20-top-cts.rst
2026-12-20,mtc_top,placement with rows in the west margin,0830d91,placement,0.451,0.000,,,,303892,17454,,2026-12-20-top-cts.rst
2026-12-20,mtc_top,stock clock tree with rows in the west margin,0830d91,clock tree,-0.279,-1.424,-0.166,,,,,,2026-12-20-top-cts.rst
2026-12-20,mtc_partition,scan in the flow with scan_en held at 0 until the clock tree,6028100,clock tree (stopped),-29.244,-60063.8,,,,,,,2026-12-20-partition-scan-cts.rst
2026-12-20,mtc_partition,scan with a clock tree repeated every 100 um on the old core,6028100,global route,0.084,0.000,0.050,0,,346685,20402,57.98,2026-12-20-partition-scan-cts.rst
2026-12-20,mtc_partition,resized core with a 200 um clock tree and sg13g2_buf_8 leaves,a37f8d7,global route,0.005,0.000,-0.005,0,,337576,20237,53.85,2026-12-20-partition-scan-cts.rst
2026-12-20,mtc_partition,detailed route stopped at its third iteration when the RTL changed,a37f8d7,detailed route (stopped),,,,,1124,337576,20237,53.85,2026-12-20-partition-scan-cts.rst
2026-12-20,mtc_partition,resized core at global route,dfcbcb5,global route,0.086,0.000,-0.006,0,,329232,19612,53.22,2026-12-20-partition-scan-cts.rst
2026-12-20,mtc_partition,first routed database and full sign-off,dfcbcb5,GDS (sign-off FAIL),-0.915,-14.78,0.034,0,1,329232,19612,53.22,2026-12-20-partition-signoff-1.rst
2026-12-20,mtc_top,scripted trunk with each register tap and clock gate padded,dfcbcb5,clock tree,0.111,0.000,0.029,,,397854,19484,,2026-12-20-top-clock-tree.rst
2026-12-20,mtc_partition,sign-off again with --record after the gatesim and structure fixes,dfcbcb5,GDS (sign-off OPEN),-0.915,-14.78,0.034,0,1,329232,19612,53.22,2026-12-20-partition-signoff-1.rst
2026-12-20,mtc_partition,second routed database with the memory gap and sign-off parasitics,dfcbcb5,GDS (sign-off FAIL),-0.147,-0.763,-0.013,0,0,333274,19773,53.53,2026-12-20-partition-signoff-2.rst
2026-12-20,mtc_top,global route with a 241.92 um strip (stopped while removing overflow),dfcbcb5,global route (stopped),,,,4083,,,,,2026-12-20-top-route.rst
2026-12-20,mtc_top,global route with the strip 16 rows taller,dfcbcb5,global route,-0.060,-0.060,0.051,0,,405297,20505,,2026-12-20-top-route.rst
2026-12-20,mtc_top,detailed route on the partition's clock tree views,dfcbcb5,GDS,0.261,0.000,-0.232,0,0,405368,20518,,2026-12-20-top-route.rst
2026-12-20,mtc_partition,third routed database with scan port buffers and wider margins at global route,dfcbcb5,GDS (sign-off FAIL: 2 slew pins),0.073,0.000,0.083,0,0,339607,20164,54.00,2026-12-20-partition-signoff-3.rst
2026-12-21,mtc_partition,ECO on extracted wires with every signal wire routed again (patches lost),dfcbcb5,GDS (sign-off FAIL),-0.046,-0.063,0.093,0,20399,339660,20168,54.01,2026-12-21-partition-eco.rst
2026-12-21,mtc_partition,ECO in three sessions with clock wires kept and every other signal wire routed again,dfcbcb5,GDS (sign-off FAIL: record only),0.156,0.000,0.087,0,0,339660,20168,54.01,2026-12-21-partition-eco.rst
2026-12-21,mtc_partition,ECO routing only the 337 changed nets,dfcbcb5,GDS (SIGNOFF PASS),0.158,0.000,0.090,0,0,339659,20168,54.01,2026-12-21-partition-signoff-4.rst
2026-12-21,mtc_top,routed with the 0.15 ns hold margin and freed scan_in (global route),dfcbcb5,detailed route,,,,0,0,,,,2026-12-21-top-signoff.rst
2026-12-21,mtc_top,first ECO (every wire routed again) and first whole sign-off,dfcbcb5,GDS (SIGNOFF FAIL: electrical 1 pin; clocks 12 pins; rtl and equiv configuration error; DRC 10 well markers),0.539,0.000,0.074,0,10,416087,,,2026-12-21-top-signoff.rst
2026-12-21,mtc_top,final ECO (cells for capacitance; clock-pin buffers; hold) and sign-off without DRC,dfcbcb5,GDS (SIGNOFF PARTIAL: 27 pass),0.542,0.000,0.048,0,,416485,21141,,2026-12-21-top-signoff.rst
2026-12-21,mtc_top,rebuilt with the collector memories 5.17 um apart (floorplan to ECO),dfcbcb5,GDS (SIGNOFF FAIL: electrical 2 slew pins on scan_mode; drc only by a stale pending row),0.379,0.000,0.021,0,0,416590,,,2026-12-21-top-signoff.rst
2026-12-21,mtc_partition,balancing ECO (clock window 0.30 ns) and whole sign-off with --record,dfcbcb5,GDS (SIGNOFF PASS: 29 checks),0.203,0.000,0.087,0,0,344939,20650,54.4,2026-12-21-partition-clock.rst
2026-12-21,mtc_top,rebuilt from synthesis: first whole sign-off stopped at 7 min (crossings: stale core_rst_n entry; electrical: stale pending row),dfcbcb5,GDS (stopped),,,,0,,,,,2026-12-21-top-closure.rst
2026-12-21,both levels,gate-level BIST on the routed netlists with and without stuck cells,dfcbcb5,gate-level simulation (13 of 13 pass; 10506 cycles),,,,,,,,,2026-12-21-bist-gatesim.rst
2026-12-21,mtc_top,rebuilt from synthesis (scan_mode free; core_rst_n held in scan modes; taps to the edge) and whole sign-off with --record,dfcbcb5,GDS (SIGNOFF PASS: 30 checks),0.485,0.000,0.065,0,0,420846,21421,,2026-12-21-top-closure.rst
2026-12-21,mtc_partition,scan segments split south to north (trial in a copy of the flow),dfcbcb5,global placement (scan wiring estimate 10.22% against 10.19% as built),,,,,,,,,2026-12-21-top-closure.rst
2026-12-21,mtc_partition,scan walk by output-net growth without 2-opt (trial in a copy of the flow),dfcbcb5,global placement (scan wiring estimate 10.67%),,,,,,,,,2026-12-21-top-closure.rst
2026-12-21,mtc_partition,scan walk by output-net growth then 2-opt (trial in a copy of the flow),dfcbcb5,global placement (scan wiring estimate 10.17%),,,,,,,,,2026-12-21-top-closure.rst
2026-12-21,mtc_top,bench measures the readout stall at each period end (workload and back-pressure runs),dfcbcb5,RTL bench (16 of 16 pass; stall 313 to 319 cycles with res_tready high and 311 to 950 under back-pressure),,,,,,,,,2026-12-21-readout-stall.rst
2026-12-21,both levels,release 1.0 first make signoff from a clean clone with --release --record,dfcbcb5,GDS of both levels (both sign-off runs refused the two options together: SIGNOFF ERROR),,,,,,,,,2026-12-21-release-1.0.rst
2026-12-21,mtc_partition,release 1.0 make signoff from a clean clone (signoff run --release),dfcbcb5,GDS (SIGNOFF PASS: 29 checks; record 21 of 21),0.203,0.000,0.087,0,0,344939,20650,54.40,2026-12-21-release-1.0.rst
2026-12-21,mtc_top,release 1.0 make signoff from a clean clone (signoff run --release),dfcbcb5,GDS (SIGNOFF PASS: 30 checks; record 22 of 22),0.485,0.000,0.065,0,0,420846,21421,,2026-12-21-release-1.0.rst
2026-12-21,both levels,release 1.0 project checks (make signoff),dfcbcb5,project checks (12 of 13 scripts pass; check_scan_wire fails as listed),0.289,0.000,0.054,,,,,,2026-12-21-release-1.0.rst
2026-12-21,both levels,release 1.0 make handoff,dfcbcb5,hand-off views (PASS: every view and check),,,,,,,,,2026-12-21-release-1.0.rst
2026-12-21,both levels,gate-level BIST on the sign-off netlists with slow-corner SDF delays (Icarus four-state),dfcbcb5,gate-level simulation with delays (6 of 6 pass; 10506 cycles; 194248 IOPATH and 241521 INTERCONNECT entries annotated with 0 errors),,,,,,,,,2026-12-21-bist-sdf.rst
2026-12-21,both levels,make bist-sdf on release 1.0's sign-off outputs (slow-corner SDF),dfcbcb5,gate-level simulation with delays (6 of 6 pass; 10506 cycles),,,,,,,,,2026-12-21-bist-sdf.rst
2026-12-21,mtc_partition,scan segments out and back from scan ports within 120 um of the south-west corner (make partition-place),dfcbcb5,placement,0.260,0.000,,,,305215,18784,51.4,2026-12-21-scan-wire-partition-pins.rst
2026-12-21,mtc_top,placement on that partition's views from its clock tree stage (make top-place PARTITION_VIEW_SOURCE=4_cts),dfcbcb5,placement,0.779,0.000,,,,363856,18375,,2026-12-21-scan-wire-partition-pins.rst
2026-12-21,mtc_top,scan chains along their runs (return segments and corridors) on release 1.0 partition views,dfcbcb5,global route (overflow 0; placed scan-wire estimate top 10.71% and flat 9.11%),0.449,0.000,,0,,,,,2026-12-21-scan-wire-top-corridors.rst
2026-12-22,mtc_partition,release 1.1 candidate make signoff --record in a clone brought to 27d3e81,dfcbcb5,sign-off (SIGNOFF PASS: 28 checks),0.189,0.000,0.075,0,0,346393,20706,54.51,2026-12-22-release-1.1-candidate.rst
2026-12-22,mtc_top,release 1.1 candidate make signoff --record in a clone brought to 27d3e81,dfcbcb5,sign-off (SIGNOFF PASS: 29 checks; project checks pass but check_scan_wire at 8.10% flat),0.283,0.000,0.099,0,0,417584,21158,81.57,2026-12-22-release-1.1-candidate.rst
2026-12-22,mtc_partition,release 1.1 make signoff --release from a clean clone of 6214846,dfcbcb5,sign-off (SIGNOFF PASS: 30 checks with lock and record),0.189,0.000,0.075,0,0,346393,20706,54.51,2026-12-22-release-1.1.rst
2026-12-22,mtc_top,release 1.1 make signoff --release from a clean clone of 6214846,dfcbcb5,sign-off (SIGNOFF PASS: 31 checks with lock and record; project checks pass but check_scan_wire at 8.10% flat),0.283,0.000,0.099,0,0,417584,21158,81.57,2026-12-22-release-1.1.rst
2026-12-22,mtc_top,top views given the flat clock tree paths on release 1.1's databases and sign-off outputs,dfcbcb5,abstract views and hand-off (handoff: PASS; core_clk view paths within 0.030 ns of flat at every corner),,,,,,,,,2026-12-22-top-view-clock-paths.rst
2026-12-22,mtc_top,ECO 1 check targets and design options on release 1.1's outputs,dfcbcb5,checks only (layout: 2 of 8 fail as they must; flat: 1 of 4 fails on the missing ECO configuration),,,,,,,,,2026-12-22-eco1-checks.rst
2026-12-22,mtc_partition,rebuild of release 1.1 on a new machine: make all and make signoff-partition on 86d7d36,dfcbcb5,sign-off (SIGNOFF PASS: 30 checks),0.189,0.000,0.075,0,0,346393,,,2026-12-22-eco1-layout.rst
2026-12-22,mtc_top-eco1,ECO 1 on release 1.1's routed top: make eco1-abstract and signoff run --record on d31a550's layout (patch d27ac56; repair f7235fb),3099f48,sign-off (SIGNOFF OPEN: 30 passed; open: goals cells_added 1042 of 1000 and nets_rerouted 2727 of 2000),0.466,0.000,0.099,0,0,424620,21568,,2026-12-22-eco1-layout.rst
2026-12-22,mtc_top,release 1.1's top again after the partition's sign-off on this machine: make signoff-top SIGNOFF_FLAGS=--release on d31a550,dfcbcb5,sign-off (SIGNOFF PASS: 31 checks),0.283,0.000,0.099,0,0,417584,21158,,2026-12-22-eco1-layout.rst
2026-12-23,mtc_partition,layout of 2026-12-23: make all at f67f857 (ECO in two rounds) and signoff run --record,815bcbc,sign-off (SIGNOFF FAIL: 28 passed; electrical fails on u_history0/u_macro/A_DOUT[35] 64.41 fF of 64),0.118,0.000,0.070,0,0,345333,20729,54.43,2026-12-23-layout.rst
2026-12-23,mtc_top,layout of 2026-12-23: make all at f67f857 and signoff run --record at 0f2492d,815bcbc,sign-off incomplete (27 passed; drc still running when recorded),,,,0,,428253,,,2026-12-23-layout.rst
2026-12-23,mtc_partition,second layout of 2026-12-23: make all at 1b107a1 (ECO memory output buffer of c873009) and signoff run --record at 5c2eb5b,815bcbc,sign-off (SIGNOFF PASS: 29 checks),0.106,0.000,0.070,0,0,345327,20728,54.43,2026-12-23-layout-2.rst
2026-12-23,mtc_top,second layout of 2026-12-23: make all at 1b107a1 (top again from its clock tree) and signoff run --record at 150c427,815bcbc,sign-off (SIGNOFF PASS: 30 checks),0.393,0.000,0.097,0,0,428231,21765,,2026-12-23-layout-2.rst
2026-12-24,mtc_top,bench checks the input hold at each period end and tests/bench/run.sh runs it on the merge copy with readout_done inverted at line 181,5eeb1f9,RTL bench (17 of 17 pass; at most 2 words a stream in every judged window; the mutated copy fails 9 of 12 runs; CI 15 passed in 495 s),,,,,,,,,2026-12-24-input-hold.rst
