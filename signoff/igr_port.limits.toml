# LENTICEL-IGR port partition (igr_port): limits from the specification
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 24,000 cells
cells = 48000

[limits]
# Static IR: 3% of the rail at 1.25 times the functional peak is 2.4% at the
# measured workload power, shared 0.5% to the partition and 1.9% to the top
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# Power and IR at the corner where the targets stand
corner = "SS"
# SRAM power counted for IR analysis, per instance, added to Liberty's
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x32 = 0.8 }

# Shift clock at the partition's clock pin: core clock divided by 5
[[timing.clock]]
name = ["clk_shift*"]
modes = ["shift"]
period_ns = 4.8485
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "capture"]
period_ns = 0.9697
uncertainty_ns = [0.008, 0.030]

# Outline: 121.230 um wide, with the core's height sized for the 53% starting
# utilization. The ceiling is 386 um high: cells and macros of 22,530 um2 (the
# repaired RTL) and 3% more, at the 52% lower edge of the floorplan check
[[goal]]
figure = "die_area_um2"
max = 46800
