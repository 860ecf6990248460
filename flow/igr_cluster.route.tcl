# Ingress cluster routing settings

# Fill and decap of every threshold flavour: each flavour's rows take only
# its own fillers
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# No setup repair on the global routes: its incremental routing stopped with
# GRT-0228 (an edge usage of 65,503 against 3,300) while it buffered the
# scan-enable tree, whose misses belong to the flow's own mode only. The top's
# setup was repaired after the tree.
set route_repair_setup 0
