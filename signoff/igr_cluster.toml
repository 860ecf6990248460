# Ingress cluster sign-off
include = "signoff/igr_cluster.limits.toml"
design = "designs/igr_cluster.json"
patience = 8

[files]
synth = "build/igr_cluster/1_synth.v"
odb = "build/igr_cluster/6_final.odb"
gds = "build/igr_cluster/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "igr_port"
lef = "build/igr_port/views/igr_port.lef"
gds = "build/igr_port/6_final.gds"
lib = { slow = "build/igr_port/views/igr_port_ss.lib", typical = "build/igr_port/views/igr_port_tt.lib", fast = "build/igr_port/views/igr_port_ff.lib" }

# Shift mode keeps the functional budgets of the specification's ports
[[timing.port]]
name = ["lane_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["rdreq_*", "desc_ready_*"]
modes = ["shift"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["rdrsp_*"]
modes = ["shift"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["desc_*", "port_ready_*"]
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["cred_*"]
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# Test ports (scan_in, scan_out, scan_en, test_mode, scan_phase) meet a
# register of the tester's in one core cycle, like the crossbar's
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["flow/sdc/igr_cluster.func.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/igr_cluster.capture.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/igr_cluster.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

[power]
workload = "test=workload"

# Coverage exclusions: code that no legal input reaches
[[coverage.exclude]]
module = "igr_vlbm_credit"
text = ["reserve_total_q > 12'd511"]
reason = "igr_port_regs refuses every VL_CFG or CTRL write whose reserves exceed the 256 blocks of the buffer, so the reserve total never passes 256"

[[coverage.exclude]]
module = "igr_vlbm_credit"
text = ["end_abr_new = base_abr_fresh ?"]
reason = "the parser's output register holds either a data word or a flow-control packet in a cycle, so a flow-control packet never meets a packet's last word at the input stage and base_abr_fresh stays 0"

[[coverage.exclude]]
module = "igr_vlbm_credit"
text = ["mtu_room = mtu_left[7] ?"]
reason = "a top-up stops at the reserve and a pool grant at mtu_credits less the unused credits, so a pair never holds more unused credits than mtu_credits and mtu_left is never negative"

[[coverage.exclude]]
module = "igr_vlbm_link"
text = ["lk_rd_next = forward_hit_q ?"]
reason = "a packet is read only after its descriptor, which waits for the bank write of every word. By then its link writes have left the four-entry queue, so no legal read meets a queued link write"
