# Floorplan stage: netlist, scan flops, outline, macros, pins, taps and power grid
source flow/lib/open.tcl
source flow/lib/scan.tcl

read_physical
read_libraries
read_verilog $build/[dict get $stage_files synth]
link_design $design
read_constraints
set_dont_use $dont_use

replace_scan_flops $scan_enable

source flow/$design/floorplan.tcl

block_macro_halos $macro_halo
place_taps $tap_cell $tap_distance $macro_halo

source flow/$design/pdn.tcl

# One tie cell beside each tied pin
repair_tie_fanout -separation 2 [get_lib_pins TIELOx1_ASAP7_75t_[lindex $flavours 0]/L]
repair_tie_fanout -separation 2 [get_lib_pins TIEHIx1_ASAP7_75t_[lindex $flavours 0]/H]

puts "floorplan: utilisation [format %.1f [utilisation]]% of the core, cells, taps and macros"
report_design_area
save_stage floorplan
