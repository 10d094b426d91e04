# Correlator top-level sign-off

include = ["signoff/mtc_top.limits.toml", "signoff/mtc_top.common.toml"]
design = "designs/mtc_top.json"

# The die is 5.6 mm wide and the top is timed with four hardened partitions, so give every tool twice its time
patience = 2

[vars]
partition_views = "build/flow/mtc_partition/results/ihp-sg13g2/mtc_partition/base"

[files]
synth = "build/flow/mtc_top/results/ihp-sg13g2/mtc_top/base/1_2_yosys.v"
odb = "build/flow/mtc_top/results/ihp-sg13g2/mtc_top/base/6_final.odb"
gds = "build/flow/mtc_top/results/ihp-sg13g2/mtc_top/base/6_final.gds"
