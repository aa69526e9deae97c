# scout_slice power grid: M1 and M2 rails, M5 and M6 straps, M6 straps as the block's pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps at half the usual pitch, since the buffer macros draw their current from them alone
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The core's M5 straps cross the buffer macros and take their M4 rails.
define_pdn_grid -macro -name buffer_macros -cells $buffer_macro -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid buffer_macros -layers {M4 M5}

pdngen
