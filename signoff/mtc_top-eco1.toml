# Correlator top-level sign-off after ECO 1, the packet header

include = ["signoff/mtc_top.limits.toml", "signoff/mtc_top.common.toml", "signoff/mtc_top-eco1.frozen.toml"]
name = "mtc_top-eco1"
design = "build/eco1/mtc_top-eco1.json"

# The die is 5.6 mm wide and the top is timed with four hardened partitions, so give every tool twice its time
patience = 2

[vars]
partition_views = "build/flow/mtc_partition/results/ihp-sg13g2/mtc_partition/base"

[files]
synth = "build/eco1/flow/results/ihp-sg13g2/mtc_top/base/1_2_yosys.v"
odb = "build/eco1/flow/results/ihp-sg13g2/mtc_top/base/6_final.odb"
gds = "build/eco1/flow/results/ihp-sg13g2/mtc_top/base/6_final.gds"

# Size of the ECO, from its plan
# The plan (scripts/eco_cones on release 1.1's synthesized netlist and the
# patched RTL's) adds 860 gates, their buffer trees included, 37 scan
# flip-flops and one antenna diode, 898 cells. Up to 102 more are left for
# the repair's buffers and the router's antenna diodes. The cones that the
# plan replaces leave 611 gates of release 1.1 and the flow's buffers on
# their nets without a load.
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 750

[[goal]]
figure = "nets_rerouted"
max = 2000
