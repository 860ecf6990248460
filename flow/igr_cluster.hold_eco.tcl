# Ingress cluster hold ECO settings (flow/hold_eco.tcl)

# The modes whose hold at FF and setup at SS the stage reads, each in a
# session of its own as sign-off reads them
set hold_eco_modes {func capture shift}
# Endpoints under this hold slack at FF or SS get delay cells. The reroute
# of the changed nets moves a path by a few tenths of a picosecond (C12's
# slew ECO took the one endpoint of SO14 from +0.36 to -0.95 ps), and flat
# timing across both levels reads the top's paths from a partition's outputs
# worse than the partition's timing views do: run S6 read -2.29 ps of hold at
# SS from port 2's port_ready into u_regs.port_ready_status[2], where this
# stage, at a margin of 6 ps, had left it above 6 ps on the views (C20), a
# gap of more than 8.3 ps. The margin covers that gap.
set hold_eco_margin_ps 10
# The delay cell that the top's hold repair may take (flow/igr_cluster.backend.tcl):
# HB2xp67 of RVT, 0.073 um2, with its delay at FF and SS as this stage counts it
set hold_eco_cell HB2xp67_ASAP7_75t_R
set hold_eco_cell_ff_ps 18.2
set hold_eco_cell_ss_ps 64.3
set hold_eco_max_cells 3
# Setup at SS that each endpoint keeps after its delay cells
set hold_eco_setup_margin_ps 20
# At most this many endpoints a run; more means the tree or the routes
# need another look, not more delay cells
set hold_eco_max_endpoints 250
# Detailed routing runs, each after a stop at a pin without an access point
set route_attempts 6
