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

# Clock pins over this slew at SS: their leaf's loads are split among copies
# of its buffer (flow/clock_eco.tcl). Sign-off limits clock slew to 60 ps at TT; on C15's extracted wires
# the clock pins read 1.15 to 1.38 times as much at SS as at TT, and the one
# pin over the limit, rdrsp_data_p0[255], 63.5 ps at TT (SO17), read 73.4 ps
# at SS, 94 um from its BUFx8, which also clocked two registers 47 um the
# other way; the next pin read 51.5 ps at SS. On C16b's tree, rebuilt from a
# new placement, 27 pins read 64.8 to 105.7 ps at SS, most of them
# cfg_rdata registers on the level-2 nets of the subtree of gate 7's clone,
# which no leaf split reaches (they are not named as leaves).
set clock_slew_limit_ss_ps 60
# The parts of a leaf's loads that those pins' nets are halved into spread no
# further than this (width plus height), the tree stage's leaf span
# (flow/igr_cluster.backend.tcl)
set clock_slew_group_span 50
