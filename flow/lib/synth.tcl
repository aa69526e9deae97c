# Synthesis of one block at the slow corner
yosys -import
source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl
set build build/$design
# A revision of a block keeps the block's module name.
if {![info exists top_module]} { set top_module $design }
set rtl_files $::env(RTL_FILES)

# Libraries
set libs [cell_libs SS $flavours]
foreach macro [concat $macros $black_box_macros] { lappend libs [macro_lib $macro] }
foreach lib $libs { read_liberty -lib -overwrite $lib }
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# Elaboration
set slang_args [list --top $top_module --ignore-assertions]
foreach module $black_boxes { lappend slang_args --blackboxed-module $module }
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $top_module
foreach module $black_boxes {
    foreach parameter $black_box_parameters { setparam -unset $parameter t:$module }
}

# Generic synthesis, with fast carry chains and without the stock adder cells
synth -top $top_module -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Registers keep the names of their RTL signals.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Flops from the first flavour only
set seq_lib [lsearch -inline -glob [cell_libs SS [lindex $flavours 0]] *SEQ*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Logic mapping for delay at the clock period
set constraints $build/abc.constr
set out [open $constraints w]
puts $out "set_driving_cell BUFx2_ASAP7_75t_[lindex $flavours 0]"
puts $out "set_load 3.898"
close $out
setundef -zero
set abc_libs {}
foreach lib [cell_libs SS $flavours] { lappend abc_libs -liberty $lib }
abc -D $clock_period -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_libs {*}$dont_use_args -constr $constraints

# Clean-up, ties and buffers on feedthroughs
splitnets
opt_clean -purge
set tie_flavour [lindex $flavours 0]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_flavour H -locell TIELOx1_ASAP7_75t_$tie_flavour L
insbuf -buf BUFx2_ASAP7_75t_$tie_flavour A Y

# Reports and netlist
tee -o $build/reports/synth_check.txt check -mapped
tee -o $build/reports/synth_stat.txt stat {*}$abc_libs
write_verilog -noexpr -noattr -nohex -nodec $::env(OUT)
