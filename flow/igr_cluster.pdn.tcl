# Ingress cluster power grid

# Supplies of cells and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The strip of the top's cells north of the partitions' row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_top -1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "igr_port"} continue
  set box [$inst getBBox]
  set row_top [expr {max($row_top, [$box yMax] / double($dbu))}]
}
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Rails for the top's cells, M5 straps over them as in the partition, M6
# straps across the strips only, M7 straps that land on the partitions' M6
# pins, and the M8 and M9 mesh under the bumps. The first grid joined the
# rails straight to the M7 straps, one via stack a rail every 10.8 um:
# sign-off's drop of the cluster's own cells was worst at the north strip's
# clock buffers (run SO4); the M5 and M6 straps put a stack on every rail
# every 5.4 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# North strip: pairs every 5.4 um from just above the partitions' halo
set north_start [expr {$row_top + $macro_halo + 0.3 - $core_y0}]
set north_count [expr {int(($core_y1 - $core_y0 - $north_start - 0.672) / 5.4) + 1}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $north_start -number_of_straps $north_count
# South strip: one pair under the partitions' halo
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.1 -number_of_straps 1
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.608 -pitch 10.8 -offset 1.0

# M9 straps in bundles of three under each column of bump sites, 6 um apart,
# which spans 13.6 um under the 16 um pad: a single strap may be at most 2 um
# wide. A column's sites are all of one rail, so its bundle is that rail's
# alone, and the columns of a rail are two pitches apart.
source flow/bump_points.tcl
set mesh_width 1.6
set core_x0 [expr {[$core xMin] / double($dbu)}]
set first_column [lindex [bump_sites $bump_pitch $bump_pad] 0]
foreach net {VSS VDD} column_offset [list 0 $bump_pitch] {
  foreach shift {-6.0 0.0 6.0} {
    set offset [expr {$first_column - $core_x0 + $column_offset + $shift}]
    add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch [expr {2 * $bump_pitch}] -offset $offset -nets $net
  }
}

# M8 straps of both rails across the whole core, 4 um apart and alternating,
# because each rail's current runs up to a pitch along M8 to the nearest
# column of its own bumps
set mesh_step 4.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch [expr {2 * $mesh_step}] -offset 2.0 -nets VSS
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch [expr {2 * $mesh_step}] -offset [expr {2.0 + $mesh_step}] -nets VDD
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts spaced for the V6 rule (V6.S.1-2-3: the first grid's M2-to-M7
# stacks without a cut pitch broke it 43,327 times, run SO4)
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}

# M8 to M9 vias at the pitch that the drawn rules take
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partition pins on M6 meet the M7 straps; V6 cuts spaced for the V6 rule
# The core grid's M5 straps stop this far from a partition: at the placement
# halo (2 um) they stopped short of the strips' rows next to the partitions,
# whose rails then had no via (the cluster's worst drop, at the north strip's
# first row, in a trial of this grid on the C5 layout)
set partition_grid_halo 0.3
define_pdn_grid -name partition -voltage_domains CORE -macro -cells igr_port -halo [list $partition_grid_halo $partition_grid_halo $partition_grid_halo $partition_grid_halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# The bump record (power.sources of the sign-off configuration) is taken from
# this grid's M9 straps at the same sites by flow/bumps.tcl
