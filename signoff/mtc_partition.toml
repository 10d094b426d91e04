# Correlator partition sign-off

include = "signoff/mtc_partition.limits.toml"
design = "designs/mtc_partition.json"

[files]
synth = "build/flow/mtc_partition/results/ihp-sg13g2/mtc_partition/base/1_2_yosys.v"
odb = "build/flow/mtc_partition/results/ihp-sg13g2/mtc_partition/base/6_final.odb"
gds = "build/flow/mtc_partition/results/ihp-sg13g2/mtc_partition/base/6_final.gds"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/mtc_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtc_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mtc_partition/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mtc_partition/bist.sdc"]

# Pixel history and accumulator memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/mtc_tb_memory_fault_pkg.sv", "tb/mtc_tb_sram_sp.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/mtc_tb_memory_fault_pkg.sv", "tb/mtc_tb_sram_tp.sv"]

# Drive and load of every port: a repeater of the top's bus and its last wire segment
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Ports that the top registers in its strip, up to 1.38 mm away
[[timing.port]]
name = ["ev_*", "cfg_*", "dump_*", "res_*", "bist_*", "core_rst_n"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.3]

# Scan segment inputs, launched by the top's lockup latches on the falling edge
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 2.7]

# Scan segment outputs, into the top's return segments near the south-west corner
[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 14.5]

# Scan segment outputs outside shift, one period from the falling edge
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "bist"]
output_ns = [0.0, 5.5]

# Lockup latches of the scan chains
[[allow]]
what = "unread_input"
names = ["ev_data[27]", "ev_data[28]", "ev_data[29]", "ev_data[30]", "ev_data[31]", "scan_mode"]
reason = "the event bus carries bits 31:27 as zero, and the partition needs no scan_mode because the top bypasses its reset synchronizer and every clock gate takes scan_en"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan segment ends, and changes clock, through a lockup latch that holds the data for half a shift cycle"

# Scan is stitched in the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flip-flops by scan flip-flops and stitches the four segments after placement"

# The partition's power comes from the top's BIST run, which draws more than the sustained workload
[power]
workload = "test=bist"
from_ns = "bist_start_ns"
to_ns = "bist_done_ns"
