# ASAP7 kit settings

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_libs $kit_dir/lib/NLDM
set kit_lefs $kit_dir/lef

# Threshold flavours, LVT first: it gives the flops and the clock buffers
set flavours {L R SL}
set flavour_names {L LVT R RVT SL SLVT}

# Cells kept out of synthesis and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# Macros of the partition
set sram_masters {fakeram_256x128 fakeram7_256x32}

# Standard cell Liberty of one corner (SS, TT or FF), every flavour
proc kit_liberty {corner} {
  global kit_libs flavours flavour_names
  set files {}
  foreach flavour $flavours {
    set vt [dict get $flavour_names $flavour]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[lsort [glob $kit_libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    }
  }
  # Keep the older SIMPLE view where the kit ships two of one corner
  return [lsearch -all -inline -not $files *_250407.lib.gz]
}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx2_ASAP7_75t_L
