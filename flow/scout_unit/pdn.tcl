# scout_unit power grid: rails and straps up to M9, with M8 and M9 for power alone, fed from the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M8 straps in line with the slices' M6 pins
# Each slice has a VSS and a VDD M6 pin 0.384 um apart on a 5.4 um pitch. The M8 pair sits on the same pitch with
# its VDD strap centred on the VDD pin, so that the pin's V6 cuts land under M8 with no M7 between; the strap had
# stood 0.16 um north of the pin, and that M7 stub took a fifth of the drop at slice 2. pdngen's offset is a
# strap's centre. M8 and M9 are 1.7 um at 1.0 um spacing, the widest pair that the deck's wide-metal spacing
# (1 um from 1 um width on) allows on this pitch.
set slice_pin_pair [expr {[microns [lindex [[[ord::get_db_block] findInst u_slice0] getLocation] 1]] + 1.449}]
set m8_offset [expr {fmod($slice_pin_pair - 2.172 - $core_south, 5.4)}]

# Core grid
# M1 to M2 vias every 0.432 um along the rails, M6 to M7 vias at a cut pitch of 78 nm and M8 to M9 vias at 114 nm:
# pdngen's default arrays fill the rails with 14 million V1 cuts, and break the deck's via spacing above M6.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.15 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 0.432
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices
# The slice's M6 pins take their own M7 straps at 2.7 um, for twice the V6 cuts on each pin. The IR analysis takes
# each slice's current in at the middle of each M6 pin, so a VDD strap lies on the slice's centre line and a VSS
# strap 0.67 um west and 0.8 um east of it; the M6 pin between injection and via was half of that drop.
define_pdn_grid -macro -name slices -cells scout_slice -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 3.328
add_pdn_stripe -grid slices -layer M7 -width 0.544 -pitch 10.8 -offset 85.8 -number_of_straps 1 -nets VSS
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# The core's M5 straps cross the index macros and take their M4 rails.
define_pdn_grid -macro -name index_macros -cells $index_macro -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid index_macros -layers {M4 M5}

pdngen
