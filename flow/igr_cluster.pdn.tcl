# Ingress cluster power grid

# Supplies of cells and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails for the top's cells, M7 straps that land on the partitions' M6 pins,
# and the M8 and M9 mesh under the bumps, each rail's straps one bump pitch
# apart with VSS half a pitch from VDD
set mesh_width 1.6
set mesh_spacing [expr {$bump_pitch / 2 - $mesh_width}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.608 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $bump_pitch -offset $bump_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $bump_pitch -offset $bump_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}

# M8 to M9 vias at the pitch that the drawn rules take
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partition pins on M6 meet the M7 straps; V6 cuts spaced for the V6 rule
define_pdn_grid -name partition -voltage_domains CORE -macro -cells igr_port -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# The bump record (power.sources of the sign-off configuration) is taken from
# this grid's straps by flow/bumps.tcl
