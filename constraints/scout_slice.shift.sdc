# scout_slice, scan shift mode
set core_period 10000
set scan_shift 1
source constraints/scout_slice.tcl

# Drivers
# Every data input is driven by a register or repeater of the top; the clock by a leaf buffer of the top's tree.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
