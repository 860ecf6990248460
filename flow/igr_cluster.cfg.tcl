# Ingress cluster settings

# Synthesis: the partitions are the trial abstract of the placed igr_port
set synth_period_ps 969.697
set synth_parameters {}
set synth_blackboxes {igr_port}
set synth_blackbox_parameters {DESKEW_DEPTH}
set extra_lefs {build/igr_port/views/igr_port.lef}
set extra_liberty {build/igr_port/views/igr_port_ss.lib}

# Floorplan: one row of partitions west to east under a strip for the top's
# logic, over a strip of ten rows for the buffers of the south pins
set core_margin 2.16
set north_strip 22.3
set south_strip 2.7

# Channels between partitions at most 10 um: the pitch is rounded down to the grid
set channel 10.0
set macro_halo 2.0
set pin_layer M5

# North pins of the top's own interfaces, centred over the middle channel
set global_pin_span 60.0

# Bumps on a 50 um pitch
set bump_pitch 50.0

# Routing: signals and clocks up to M7, supply on M7 to M9
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_pin_layer M9

# Scan: first stages of synchronizers stay plain, and so do the flops clocked
# straight from the core clock port, which are the test controller's
set scan_exclude {*stage1*}
set scan_exclude_clocks {clk_core}

# Placement
set place_density 0.60

# Each gated clock's registers stay over their partition after global
# placement (flow/place_groups.tcl): C20's port 7 read-data registers lay up
# to 613 um from gate 7 and missed the clock slew limit (SO23)
set place_gated_groups 1

# Timing-driven placement stops (RSZ-2008) on the scan enable net, which reaches
# the partitions' pins; the top's own paths are single register stages
set place_timing_driven 0

# The trial abstract has no arcs to outputs that the partition ties low
# (scan_out, cred_vl[3]), which the flat netlist holds constant
set place_check_setup 0

# Layout picture, microns per pixel
set image_resolution 0.5
