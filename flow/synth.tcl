# Synthesis
yosys -import

set design $::env(DESIGN)
set build build/$design
source flow/kit.tcl
source flow/$design.cfg.tcl
file mkdir $build/reports

# Load cell views as black boxes
set liberty [kit_liberty SS]
foreach master $sram_masters {
  lappend liberty $kit_libs/$master.lib
}
foreach file $liberty {
  read_liberty -lib $file
}

# Elaborate the RTL
set rtl [lsort [glob rtl/*.sv]]
set blackboxes {}
foreach module [concat $sram_masters $synth_blackboxes] {
  lappend blackboxes --blackboxed-module $module
}
puts "synth: elaborating $design from [llength $rtl] files"
read_slang --threads $::env(THREADS) -D SYNTHESIS --ignore-assertions --top $design {*}$synth_parameters {*}$blackboxes {*}$rtl
hierarchy -check -top $design

# Hardened blocks are instantiated by their default parameters, which their views leave out
foreach module $synth_blackboxes {
  foreach parameter $synth_blackbox_parameters {
    setparam -unset $parameter t:$module
  }
}

# Map to generic gates without the adder cells
synth -top $design -flatten -noabc
opt -purge

# Name each register after the signal it drives, while it still drives it
yosys rename -wire

# Map flops to LVT, leaving out the cell without a scan twin
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set flop_liberty [lsearch -inline $liberty *SEQ_LVT_SS*]
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

# Map logic for delay at the core period
setundef -zero
set cell_liberty {}
foreach file [kit_liberty SS] {
  lappend cell_liberty -liberty $file
}
puts "synth: mapping logic for a delay target of $synth_period_ps ps"
abc -D $synth_period_ps {*}$cell_liberty {*}$dont_use_args

# Tie constants and clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $port_buffer A Y
check -assert -mapped

tee -o $build/reports/synth_stat.txt stat {*}$cell_liberty -liberty $kit_libs/fakeram_256x128.lib -liberty $kit_libs/fakeram7_256x32.lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
puts "synth: wrote $build/1_synth.v"
