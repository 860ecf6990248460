# Ingress cluster ECO settings

# Margins of the repairs on the routed database, which leave room for the
# reroute of the changed nets
set eco_setup_margin_ps 10
set eco_hold_margin_ps 5
# Rounds of threshold swaps (flow/eco.tcl) on the routed top: the
# desc_ready inputs of run C8 missed setup at SS by 58.8 ps in the flow's own
# mode behind four RVT hold buffers and LVT logic, which swaps reach
set eco_rounds 4
