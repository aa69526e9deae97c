# scout_unit, functional mode
set core_period 943
set scan_shift 0
source constraints/scout_unit.tcl

# Drivers
# Data inputs come from repeaters of the neighbouring blocks at the die's edge; each clock from its root buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
