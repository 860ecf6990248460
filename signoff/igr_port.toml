# Port partition sign-off
include = "signoff/igr_port.limits.toml"
design = "designs/igr_port.json"
patience = 4

[files]
synth = "build/igr_port/1_synth.v"
odb = "build/igr_port/6_final.odb"
gds = "build/igr_port/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Partition budgets: the north pins meet a register of the cluster's retiming
# groups, the lane and credit pins take the cluster budget plus 60 ps for the
# cluster's port buffer and its wire to the partition pin
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["lane_*"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["cred_*"]
output_ns = [0.0, 0.510]

# In shift the test pins meet the tester's clock at slot 4, and scan_out keeps
# 160 ps more for the cluster's route to the test pins
[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 0.560]

[[timing.clock]]
name = ["clk_tester"]
modes = ["shift"]
period_ns = 4.8485
uncertainty_ns = [0.008, 0.150]

[[mode]]
name = "func"
sdc = ["flow/sdc/igr_port.func.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/igr_port.capture.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/igr_port.shift.sdc"]

# Scan flops are swapped in before placement and stitched after it
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# Power over the workload's measurement window: the 3,000 cycles after the
# ports' bring-up and 600 cycles of warm-up, with every port in 1x at line
# rate, minimum-size packets and a read every cycle. Bring-up takes longer or
# shorter as the RTL's latency changes, so the window's times are the figures
# that the run itself prints at its start and end.
[power]
workload = "test=workload"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"

# Register bits that the map leaves out
[[allow]]
what = "constant_output"
names = ["cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "no register of the partition is wider than 24 bits, so the top byte of read data is 0, as the register map gives"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register of the partition has these bits, so writes ignore them, as the register map gives"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock gate or test point of its own; its scan flops take scan_en alone, and test_mode stays in the port list so that every partition pin of the cluster's test interface is the same"

# Coverage exclusions: code that no legal input reaches
[[coverage.exclude]]
module = "igr_vlbm_credit"
text = ["reserve_total_q > 12'd511"]
reason = "igr_port_regs refuses every VL_CFG or CTRL write whose reserves exceed the 256 blocks of the buffer, so the reserve total never passes 256"

[[coverage.exclude]]
module = "igr_vlbm_credit"
text = ["end_abr_new = base_abr_fresh ?"]
reason = "in each cycle the parser hands the input stage either a data word or a flow-control packet from its main path, and at most a flow-control packet of another subport from its side path, so a flow-control packet never meets a last word of its own pair at the input stage and base_abr_fresh stays 0"

[[coverage.exclude]]
module = "igr_vlbm_credit"
text = ["mtu_room = mtu_left[7] ?"]
reason = "a top-up stops at the reserve and a pool grant at mtu_credits less the unused credits, so a pair never holds more unused credits than mtu_credits and mtu_left is never negative"

[[coverage.exclude]]
module = "igr_vlbm_link"
text = ["lk_rd_next = forward_hit_q ?"]
reason = "a packet is read only after its descriptor, which waits for the bank write of every word. By then its link writes have left the four-entry queue, so no legal read meets a queued link write"
