# Constraints of scout_unit shared by its modes; the mode file sets core_period (ps) and scan_shift first.

# Clocks
set ring_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set setup_uncertainty 28
set hold_uncertainty 8
set_clock_uncertainty -setup $setup_uncertainty [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {core_clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The index macros have a typical view only, so they carry twice the derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# Scan enable
# Case analysis: scan_en is low in functional mode and high in shift mode, which also opens every clock gate.
set_case_analysis $scan_shift [get_ports scan_en]

# Loads
# Links and credits belong to the link subsystem across the die, which takes them into a repeater at the edge.
set_load 10 [get_ports {link* idx_*} -filter "direction == output"]
set_load 10 [get_ports {ring_cmd_ready ring_rsp_*}]
set_load 4 [get_ports scan_out*]

# Port budgets, from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Trigger data from the adjacent engine, on the south edge
set_input_delay {*}$core_outside -max 380 [get_ports trig*]
set_input_delay {*}$core_outside -min 0 [get_ports trig*]

# Slice and index links on the north edge
set_output_delay {*}$core_outside -max 470 [get_ports {link* idx_*} -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports {link* idx_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 470 [get_ports {link*_credit idx_credit}]
set_input_delay {*}$core_outside -min 0 [get_ports {link*_credit idx_credit}]

# Ring host port on the west edge
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_cmd_* -filter "direction == input"]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_cmd_* -filter "direction == input"]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_cmd_ready ring_rsp_*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_cmd_ready ring_rsp_*}]

# Scan ports on the west edge; chain 17 is the ring domain's, chains 0 to 16 shift on core_clk
# They carry data only in shift mode, at half its period. In functional mode the tester holds them, and they get a
# nominal 2%, since the chains of the far slices run 600 um from the west edge.
set scan_share [expr {$scan_shift ? 0.5 : 0.02}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set core_scan_budget [expr {$scan_share * $core_period}]
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
if {!$scan_shift} {
    # In functional mode scan_en holds every scan flop on its data input, so no setup path from a scan input is
    # real there. The flat timing script shows that each one ends on a scan input pin held so; shift mode times them.
    set_false_path -setup -from [concat $core_scan_in [get_ports {scan_in[17]}]]
}
set ring_scan_budget [expr {$scan_share * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[17]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[17]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[17]}]

# Raw resets
# Both resets are asynchronous at the pins and enter only their reset synchronisers. Each gets a bound of one period
# of its own clock to the first stage in place of a budget, counted from an arrival at its clock's edge.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# No hold check on the raw core reset, which is asynchronous to core_clk.
set_false_path -hold -from [get_ports core_rst_n]
# The raw ring reset is bounded in the same way on the ring clock.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
# No hold check on the raw ring reset, which is asynchronous to ring_clk.
set_false_path -hold -from [get_ports ring_rst_n]

# Ring crossing
# The request and acknowledge of the ring's handshake, the reset states and the data that they qualify cross between
# the asynchronous clocks. The data is held while the request is pending, so one core period bounds the skew across
# the bus, well inside the two synchroniser stages that follow.
set crossing_bound 943
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold check from the ring domain into the core domain, whose clocks are asynchronous.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The return crossing into the ring domain has the same bound.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold check from the core domain into the ring domain.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
