# Ingress cluster slew ECO settings (flow/clock_eco.tcl, the stage that the
# partition uses for its SRAM clock chains; the top has no SRAM)

# No SRAM clock chains at the top
set sram_delay_chains {}

# Slew misses: on C9 (SO9) one pin was over the 0.32 ns limit at every corner,
# the test pin (SE) of clock gate 7's clone at 0.391 ns at SS (0.380 ns on C8),
# on a net from the test controller across the north strip that global-route
# repair had left within its 20% margin on the estimate. Its driver goes two
# sizes up its ladder, and a pin still over the limit behind it moves to a
# buffer half way along the wire.
set slew_steps 2
set slew_ladders {
  BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
  INV {1 2 3 4 5 6 8 11 13}
  SDFH {1 2 3 4}
}
set slew_split_buffer BUFx6f_ASAP7_75t_L

# Detailed routing runs of the ECO, each after a stop at a pin without an
# access point
set route_attempts 6
