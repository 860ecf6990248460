# Port partition hold ECO settings (flow/hold_eco.tcl)

# Sign-off SO22 on P14 read hold -4.4 ps at FF on 3 endpoints inside the
# partition (u_vlbm.input_data[96] into bw_data[96]) after the threshold
# swaps and the SRAM clock chains, which move hold after the routing stage's
# repair; the partition had no stage after them that looked at hold again.
# This stage reads each mode at FF and SS as sign-off does and puts buffers
# ahead of every endpoint under the margin.
set hold_eco_modes {func capture shift}

# Flat timing across both levels read hold inside a partition 4 to 6 ps
# worse than the partition alone (run S6: -4.41 ps at FF where SO22 read
# -4.4), so the partition keeps that much above zero
set hold_eco_margin_ps 6

# The partition's repairs keep the kit's xp cells out, so the ECO takes the
# buffer that its hold repair takes: BUFx2 of RVT, about 12.8 ps at FF and
# 24.4 ps at SS behind a 25 fF load (the kit's tables); into a flop's input
# it is faster, so the stage counts 10 ps at FF, and the setup it may spend
# at 24.4 ps at SS
set hold_eco_cell BUFx2_ASAP7_75t_R
set hold_eco_cell_ff_ps 10.0
set hold_eco_cell_ss_ps 24.4
set hold_eco_max_cells 3
set hold_eco_setup_margin_ps 20

# At most this many endpoints a run; more means the routes or the repairs
# before this stage need another look, not more buffers
set hold_eco_max_endpoints 200

# Detailed routing runs, each after a stop at a pin without an access point
set route_attempts 6
