# Ingress cluster hold ECO settings (flow/hold_eco.tcl)

# Endpoints under this hold slack at FF on the stage's extraction get delay
# cells. The reroute of the changed nets moves a path by a few tenths of a
# picosecond (C12's slew ECO took the one endpoint of SO14 from +0.36 to -0.95
# ps), and sign-off reads the inputs timed from the register nearest the mean
# clock arrival a few picoseconds worse than this stage: on C14 the stage found
# no endpoint under 3 ps, and sign-off read -0.49 ps at FF on
# rdreq_words_p2[6] into port_rdreq_words[22] (SO16).
set hold_eco_margin_ps 6
# Inputs timed from the register nearest the mean clock arrival: the two
# references above stood 13.6 ps apart at FF
set hold_eco_input_margin_ps 16
# The delay cell that the top's hold repair may take (flow/igr_cluster.backend.tcl):
# HB2xp67 of RVT, 18.2 ps at FF for 0.073 um2
set hold_eco_cell HB2xp67_ASAP7_75t_R
set hold_eco_max_cells 3
# Setup at SS that each endpoint keeps after its delay cells
set hold_eco_setup_margin_ps 20
# At most this many endpoints a run; more means the tree or the routes
# need another look, not more delay cells
set hold_eco_max_endpoints 100
# Detailed routing runs, each after a stop at a pin without an access point
set route_attempts 6
