# Ingress cluster sign-off
# The bump record is generated from the grid (make cluster-bumps)
include = ["signoff/igr_cluster.limits.toml", "signoff/igr_cluster.bumps.toml"]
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

# Test ports (scan_in, scan_out, scan_en, test_mode, scan_phase) have 400 ps
# outside the die. In shift the tester drives the inputs on its clock's edge
# at the start of slot 4 and samples scan_out on the edge at its end, each
# counted from the mean arrival of the clock the pin meets; scan_phase, and
# every test pin in func and capture, count from the core clock's edges.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The tester's clock in shift, at the shift period
[[timing.clock]]
name = ["clk_tester"]
modes = ["shift"]
period_ns = 4.8485
uncertainty_ns = [0.008, 0.150]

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

# Outputs and inputs that the design leaves constant or unread
[[allow]]
what = "constant_output"
names = ["cred_vl_p0[3]", "cred_vl_p1[3]", "cred_vl_p2[3]", "cred_vl_p3[3]", "cred_vl_p4[3]", "cred_vl_p5[3]", "cred_vl_p6[3]", "cred_vl_p7[3]"]
reason = "the partitions report credits for VL 0 to 7 only, so the top ties the fourth VL bit of each credit port low; the port keeps four bits as the specification's interface gives"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the bridge takes every NONSEQ or SEQ transfer as a single one and ignores IDLE and BUSY, so htrans[1] alone decides; htrans[0] only tells NONSEQ from SEQ and IDLE from BUSY"

# Clock-domain crossings between the AHB bridge (clk_fabric) and the
# configuration registers (clk_core): a toggle handshake whose request fields
# and response stay still while the toggles differ
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_regs.u_reset_sync.stage1"]
reason = "the core reset is asserted asynchronously and released through the two-stage reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["ack_toggle", "core_ready", "req_toggle"]
reason = "each handshake toggle, and the core's ready level, enters the other domain through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["req_write", "req_addr", "req_wdata"]
reason = "the bridge holds the request fields from its toggle until the acknowledge returns, across a fabric reset too, as neither the fields nor the toggle have that reset; the registers take them only when the synchronised request toggle differs from the acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["rsp_rdata", "rsp_error"]
reason = "the registers hold the response from the acknowledge toggle until the next request; the bridge takes it only once the synchronised acknowledge toggle equals its request toggle"

[[crossing]]
scheme = "static"
from = ["u_port*.cfg_rdata"]
to = ["cfg_rdata"]
reason = "bits 24 to 31 of each partition's read data are tied low inside the partition (its sign-off lists them as constant outputs), so its timing view has no arc for them and they never change"

# Power over the workload's measurement window: the 3,000 cycles after the
# ports' bring-up and 600 cycles of warm-up, with every port in 1x at line
# rate, minimum-size packets and a read every cycle. Bring-up takes longer or
# shorter as the RTL's latency changes, so the window's times are the figures
# that the run itself prints at its start and end.
[power]
workload = "test=workload"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"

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
