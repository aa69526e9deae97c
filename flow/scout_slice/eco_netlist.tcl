# pT-zero rule on the synthesised netlist of the slice: the reference netlist of the ECO revision's equivalence check
source flow/lib/open.tcl
read_physical
read_libraries
read_verilog build/scout_slice/1_synth.v
link_design scout_slice
set block [ord::get_db_block]

# Plain flops before scan insertion, so the enable is one too.
set enable_master DFFHQNx1_ASAP7_75t_L
set scan_stitched 0
source flow/scout_slice/eco_logic.tcl

write_verilog $build/1_synth.v.part
file rename -force $build/1_synth.v.part $build/1_synth.v
