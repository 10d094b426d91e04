# Correlator top-level sign-off

include = "signoff/mtc_top.limits.toml"
design = "designs/mtc_top.json"

[files]
synth = "build/flow/results/ihp-sg13g2/mtc_top/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/mtc_top/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/mtc_top/base/6_final.gds"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/mtc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtc_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mtc_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mtc_top/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/mtc_top/tap.sdc"]

# Memories in the partitions and the collector
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Hardened partition, from its own flow's abstract views
[[macro]]
name = "mtc_partition"
lef = "build/flow/results/ihp-sg13g2/mtc_partition/base/mtc_partition.lef"
gds = "build/flow/results/ihp-sg13g2/mtc_partition/base/6_final.gds"
lib = { slow = "build/flow/results/ihp-sg13g2/mtc_partition/base/mtc_partition_slow.lib", typical = "build/flow/results/ihp-sg13g2/mtc_partition/base/mtc_partition_typ.lib", fast = "build/flow/results/ihp-sg13g2/mtc_partition/base/mtc_partition_fast.lib" }

# Scan is stitched in the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flip-flops by scan flip-flops, adds lockup latches and stitches the 16 chains after placement"

# Power from the sustained workload
[power]
workload = "test=workload"
