# Correlator top-level sign-off settings shared by release 1.1 and its ECOs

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
model = ["tb/mtc_tb_memory_fault_pkg.sv", "tb/mtc_tb_sram_sp.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/mtc_tb_memory_fault_pkg.sv", "tb/mtc_tb_sram_tp.sv"]

# Hardened partition, from its own flow's abstract views
[[macro]]
name = "mtc_partition"
lef = "$partition_views/mtc_partition.lef"
gds = "$partition_views/6_final.gds"
lib = { slow = "$partition_views/mtc_partition_slow.lib", typical = "$partition_views/mtc_partition_typ.lib", fast = "$partition_views/mtc_partition_fast.lib" }

# Scan outputs outside shift, which nothing samples, held to one period from the falling edge
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "bist", "tap"]
output_ns = [0.0, 1.0]

# Register handshake, BIST start and BIST done
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_request.request", "u_config.u_request.acknowledge", "u_tap.u_bist_request.request", "u_bist_controller.u_start.acknowledge", "u_bist_controller.done", "u_config.u_request.ready", "u_bist_controller.u_start.ready"]
reason = "four-phase request and acknowledge of register accesses and BIST starts, the core's flags that each handshake is armed after a core reset, and the BIST done flag, each into a two-flop synchronizer"

# Staging registers and the commit flag, into the core at a commit
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.center_x", "u_reg_port.center_y", "u_reg_port.period", "u_reg_port.gen_threshold[*].value", "u_reg_port.request_commit"]
reason = "held while the commit handshake is open; the core takes them through a clock gate that the synchronized request enables"

# STATUS read data, back to the register port
[[crossing]]
scheme = "qualified"
from = ["u_config.status"]
reason = "held while the handshake is open; the register port takes it on the synchronized acknowledge"

# BIST results, into the TAP
[[crossing]]
scheme = "qualified"
from = ["u_collector.u_compare*.fail", "u_collector.u_compare*.fail_addr", "u_partition*.bist_fail", "u_partition*.bist_fail_addr"]
reason = "static once a run is done; BIST_STATUS captures them only while the synchronized done flag is set"

# Reset pins in the functional modes
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "trst_n"]
modes = ["func", "bist", "tap"]
reason = "each reset is asserted at any time and released through a two-flop synchronizer of its own clock"

# The core's synchronized reset in the other domains
[[crossing]]
scheme = "reset"
from = ["u_core_reset.u_sync.q"]
modes = ["func", "bist", "tap"]
reason = "clears the core-alive and BIST done synchronizers of the register port and the TAP while the core is in reset"

# Reset pins in the scan modes
# The scan modes hold core_rst_n high by case analysis, so only the other
# two resets reach registers there.
[[crossing]]
scheme = "other"
from = ["cfg_rst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "with scan_mode high the reset synchronizers pass each pin straight through, so the tester drives these resets on its own timing"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan segment ends, and changes clock, through a lockup latch that holds the data for half a shift cycle"

# Register read data above the widest register
[[allow]]
what = "constant_output"
names = ["reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "the widest register (THRESHOLDk) has 24 bits, and unused bits read 0 (interface specification, Register port)"

# Event word bits that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["ev0_data[28]", "ev0_data[29]", "ev0_data[30]", "ev0_data[31]", "ev1_data[28]", "ev1_data[29]", "ev1_data[30]", "ev1_data[31]", "ev2_data[28]", "ev2_data[29]", "ev2_data[30]", "ev2_data[31]", "ev3_data[28]", "ev3_data[29]", "ev3_data[30]", "ev3_data[31]"]
reason = "bits 31:28 of an event word are zero and ignored (interface specification, Event input)"

# Register write data above the widest register
[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest register (THRESHOLDk) has 24 bits, and writes to unused bits are ignored (interface specification, Register port)"

# Scan is stitched in the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_partition*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flip-flops by scan flip-flops, adds lockup latches and stitches the 16 chains after placement, out through the partitions' scan_in pins and back from their scan_out pins through top flip-flops to the scan_out ports; with scan_en = 0 a partition's scan_in reaches only the scan inputs that scan_en deselects, which the partition's own equiv check proves, so those pins are held at 0 in both netlists, and a partition's scan_out reaches only top SCD pins, which scan_en deselects"

# Power from the BIST run, which draws more than the sustained workload
[power]
workload = "test=bist"
from_ns = "bist_start_ns"
to_ns = "bist_done_ns"
