# LENTICEL-IGR ingress cluster top (igr_cluster): limits from the specification
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 14,000 cells of the top's own logic
cells = 28000

[limits]
# Static IR: 3% of the rail at 1.25 times the functional peak is 2.4% at the
# measured workload power, shared 0.5% to the partition and 1.9% to the top
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power and IR at the corner where the targets stand
[power]
corner = "SS"

# Clocks in scan shift: four phases of the core clock divided by 5
[[timing.clock]]
name = ["clk_shift*"]
modes = ["shift"]
period_ns = 4.8485
uncertainty_ns = [0.008, 0.150]

# Fabric clock driven at the shift rate while its chain shifts
[[timing.clock]]
name = ["clk_fabric"]
modes = ["shift"]
period_ns = 4.8485
uncertainty_ns = [0.008, 0.150]

# Core clock in shift, running the test controller
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 0.9697
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func", "capture"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "capture"]
period_ns = 0.9697
uncertainty_ns = [0.008, 0.030]

# Cluster I/O budgets, functional and capture
[[timing.port]]
name = ["lane_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.500]

# Crossbar inputs, the descriptor ready with the read request
[[timing.port]]
name = ["rdreq_*", "desc_ready_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["rdrsp_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.420]

# Port ready goes to the crossbar beside the descriptors
[[timing.port]]
name = ["desc_*", "port_ready_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["cred_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# Sustained read rate: a 256-bit word read every cycle on every port
[[goal]]
figure = "bench_read_words_per_kcycle"
min = 1000

# Outline: 1,041.822 um wide, eight partitions in a row with channels of at
# most 10 um and the top's strip along the north side, 29.7 um above the
# partition's height; the ceiling follows the partition's, 415.7 um high
[[goal]]
figure = "die_area_um2"
max = 433100
