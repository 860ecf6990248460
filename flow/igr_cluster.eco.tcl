# Ingress cluster ECO settings

# Margins of the repairs on the routed database, which leave room for the
# reroute of the changed nets
set eco_setup_margin_ps 10
set eco_hold_margin_ps 5
