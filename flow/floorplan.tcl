# Floorplan

source flow/load.tcl

# Read technology and cell views
read_lef $kit_lefs/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $kit_lefs/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $kit_lefs/$master.lef
}
foreach file $extra_lefs {
  read_lef $file
}

# Read the netlist
read_verilog $build/1_synth.v
link_design $design
read_sdc flow/sdc/$design.flow.sdc

# Outline, macros, pins and blockages of this level
source flow/$design.floorplan.tcl

# Cut rows around the macros and place taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

check_setup
report_design_area
write_db $build/2_floorplan.odb
