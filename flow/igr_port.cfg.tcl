# Port partition settings

# Synthesis
set synth_period_ps 969.697
set synth_parameters {}
set synth_blackboxes {}
set synth_blackbox_parameters {}
set extra_lefs {}
set extra_liberty {}

# Floorplan
set utilization 0.53
set core_margin 2.16
set macro_halo 2.0
set pin_layer M5

# Pin streets between the macros of a bank: 20 um for the pins and wiring of
# two macros, plus 3 um for hold buffers at the SRAM inputs
set street 23.0

# Deskew, reassembly and the parser in the south band take about three
# quarters of the logic outside the streets and the middle band, the read
# output, descriptors and registers in the north band the rest
set south_share 0.75

# Bands from south to north, split at the edges of the data macro rows
set band_macros {fakeram_256x128}
set band_names {south bank_row_0 middle bank_row_1 north}

# M6 bands left free for the cluster: 6 um of every 16.2 um is 37% of the
# tracks, so that a third stays free over the whole height whatever part of a
# period is left at the top; both M6 strap pairs of a period lie below its band
set m6_period 16.2
set m6_band 6.0

# Routing: M1 holds cell pins and rails, signals and clocks route up to M6,
# and the supply pins are the M6 straps
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set supply_pin_layer M6

# Scan: first stages of synchronizers stay plain
set scan_exclude {*stage1*}
set scan_exclude_clocks {}

# Placement
set place_density 0.60
set place_street_density 40
set place_timing_driven 1
set place_check_setup 1

# Wire length a driver may take at placement and global-route repair. Run SO5
# read 26 pins over the 0.32 ns slew limit at SS, all on nets from placement
# repair buffers to loads past the bank SRAMs (net10002: 0.387 ns on about
# 110 um of Manhattan length), whose extracted slew exceeded the global-route
# estimate by about 40%, past the 15% slew margin. The limit splits such
# nets into pieces about half that long
set repair_max_wire_um 60

# Layout picture, microns per pixel
set image_resolution 0.2
