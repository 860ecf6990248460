# Port partition routing settings

# Global routing keeps a tenth of every layer's tracks for detailed routing,
# in place of the quarter that the back-end settings give. With a quarter,
# the read-data buses of the four banks overflowed M2 and M4 where they meet
# the bank select in the middle band (1,708 overflows after three rounds, 244
# with a tenth), while the rest of the die used under 30%.
set route_adjustments {M2-M6 0.10}

# Fill and decap of every threshold flavour: each flavour's rows take only
# its own fillers
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
