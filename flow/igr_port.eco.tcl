# Port partition ECO settings: the setup margin of the threshold swaps on the
# extracted routed database, and the most rounds of them
set eco_setup_margin_ps 3
set eco_rounds 4
