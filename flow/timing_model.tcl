# Slow-corner timing view of the placed partition

source flow/load.tcl
read_db $build/5_place.odb

# Read the constraints without port drivers, which would enter every arc
set abstract_view 1
read_sdc flow/sdc/$design.flow.sdc
source $kit_dir/setRC.tcl
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name ${design}_ss -cell_name $design $build/views/${design}_ss.lib
puts "model: wrote $build/views/${design}_ss.lib"
