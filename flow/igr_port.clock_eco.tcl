# Port partition clock ECO settings

# SRAM clock ECO (flow/clock_eco.tcl). The SRAMs' clock pins load 25 fF, so
# the chain goes ahead of a BUFx4 like the leaf buffer, which then drives the
# pin as before; the leaf buffer drives the chain's first input. Each BUFx2
# of RVT adds about 24 ps at SS and 13 ps at FF at such a load (24.4 and 12.8
# ps in the kit's tables), the most setup at SS for the hold it spends at FF
# (LVT slows by 1.7 times, RVT by 1.9), and the extra BUFx4 about 15 and 8.
# On run P13's routes (the changed RTL of 4f17e1a, the frozen outline) the
# SRAMs read, in ps, as routed:
#   bank 3 high   setup in -129.9 at SS, hold in 117.0 at FF
#   bank 2 high   setup in -72.2, hold in 123.4
#   bank 1 high   setup in -46.2, hold in 91.9
#   bank 2 low    setup in +4.1, hold in 113.5
#   link SRAM     setup in +56.4, hold in 61.3
# and with P10's chains (three BUFx2 at the link SRAM and bank 3 high, one
# at bank 1 high and bank 2 low) bank 3 high read -45.2 and 67.2, bank 1
# high -3.2 and 66.1, the link SRAM +140.8 and 12.3. The other four SRAMs
# have at least 25 ps of setup at their inputs. At 24 ps at SS and 13 ps at
# FF a BUFx2, P13's fixed chains (six BUFx2 at bank 3 high, three at bank 2
# high, two at bank 1 high, one at bank 2 low, each before a BUFx4) left, by that count, setup in of about +27
# (bank 3 high), +15, +17 and +43 ps, and hold in of about 28, 76, 58 and
# 92 ps; the link SRAM no longer needs one.
# The chains are sized in the stage from each build's own readings (P13's
# fixed chains, above, left P14's bank 3 high at -8.7 ps of hold at FF): the
# fewest BUFx2 ahead of the BUFx4 that bring an SRAM's inputs to 15 ps of
# setup at SS, keeping 25 ps of hold at its inputs at FF (flat timing reads a
# partition's hold 4 to 6 ps worse than the partition alone) and 15 ps of
# setup at its outputs.
set sram_chain_rule {
  setup_target 15.0 hold_floor 25.0
  stage_master BUFx2_ASAP7_75t_R stage_ss 24.4 stage_ff 12.8
  last_master BUFx4_ASAP7_75t_L last_ss 15.0 last_ff 8.0
  max_stages 8
}

# Slew misses: the driver of each net with a pin over the limit goes this
# many sizes up its ladder. On run P10's routes (SO6) four pins at SS were
# over the 0.32 ns limit by up to 23% (0.395 ns at wire23394/A, a repair
# buffer driving 37 fF of wire in the credit unit); a drive of twice the
# strength about halves a transition of that kind. A scan flop whose output
# pin is over the limit goes up the SDFH sizes.
set slew_steps 2
set slew_ladders {
  BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
  INV {1 2 3 4 5 6 8 11 13}
  SDFH {1 2 3 4}
}

# A pin still over the slew limit behind the larger driver moves, with the
# net's other such pins, to this buffer half way along the wire (the kind and
# threshold that global-route repair gave wire23394, the pin of SO8)
set slew_split_buffer BUFx6f_ASAP7_75t_L

# Detailed routing runs of the ECO, each after a stop at a pin without an
# access point (flow/clock_eco.tcl)
set route_attempts 6

# The tree's trunk nets lose their non-default rule for the stage's routing
# (flow/clock_eco.tcl): with it, P13's and P14's routing stuck at 20 and 19
# markers between VDD and the trunk nets on M1 and M2
set eco_route_default_rule 1

# Registers on port paths more than `limit` ps from the mean clock arrival at
# SS or FF move to the nearest leaf net within `radius` um whose loads average
# within `window` ps of the mean at both corners. Sign-off allows 48.5 ps (5%
# of the period) at every corner; the stage reads the ECO's own extraction,
# so it keeps 13.5 ps of that for the final routes.
set port_register_rule {
  limit 35.0 window 10.0 radius 40.0
}
