# Timing view of the placed partition at one corner

source flow/load.tcl
read_db $build/5_place.odb

# Read the constraints without port drivers, which would enter every arc
set abstract_view 1
read_sdc flow/sdc/$design.flow.sdc
source $kit_dir/setRC.tcl
estimate_parasitics -placement

file mkdir $build/views
set view ${design}_[string tolower $corner]
write_timing_model -library_name $view -cell_name $design $build/views/$view.lib
puts "model: wrote $build/views/$view.lib"
