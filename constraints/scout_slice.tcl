# Constraints of scout_slice shared by its modes; the mode file sets core_period (ps) and scan_shift first.

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The buffer macros have a typical view only, so they carry twice the derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan enable
# Case analysis: scan_en is low in functional mode and high in shift mode, which also opens every clock gate.
set_case_analysis $scan_shift [get_ports scan_en]

# Loads
# The link goes straight to the top's pin buffer beside the slice's north edge.
set_load 6 [get_ports {link_valid link_last link_data*}]
# Ring frames cross a whole slice unbuffered on M6 (about 180 um), and word counts run down a channel to the index writer.
set_load 35 [get_ports {ring_out_* wc_*}]
set_load 4 [get_ports scan_out*]

# Port budgets, from the mean clock arrival at the slice's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Input bus on the south edge
set input_budget [expr {0.45 * $core_period}]
set_input_delay {*}$outside -max $input_budget [get_ports in_*]
set_input_delay {*}$outside -min 0 [get_ports in_*]

# Link on the north edge
set link_budget [expr {0.53 * $core_period}]
set_output_delay {*}$outside -max $link_budget [get_ports {link_valid link_last link_data*}]
set_output_delay {*}$outside -min 0 [get_ports {link_valid link_last link_data*}]
set_input_delay {*}$outside -max $link_budget [get_ports link_credit]
set_input_delay {*}$outside -min 0 [get_ports link_credit]

# Ring, word count and reset on the west edge
# The ring hop's two sides share half the period: its inputs decode the frame before the first register, while its
# outputs leave straight from registers, so the input side gets 30% and the output side 20%.
set west_budget [expr {0.75 * $core_period}]
set ring_in_budget [expr {0.70 * $core_period}]
set ring_out_budget [expr {0.80 * $core_period}]
set_input_delay {*}$outside -max $ring_in_budget [get_ports ring_in_*]
set_input_delay {*}$outside -max $west_budget [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_* core_rst_n}]
set_output_delay {*}$outside -max $ring_out_budget [get_ports ring_out_*]
set_output_delay {*}$outside -max $west_budget [get_ports wc_*]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_* wc_*}]

# Scan ports on the west edge
# They carry data only in shift mode, at half its period; in functional mode they get a nominal tenth.
set scan_budget [expr {($scan_shift ? 0.5 : 0.1) * $core_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
