# Power grid

source flow/load.tcl
read_db $build/2_floorplan.odb

# Grid of this level
source flow/$design.pdn.tcl
pdngen

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build/3_pdn.odb
