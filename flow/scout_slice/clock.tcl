# scout_slice clock tree: registers on the tree from the core_clk pin, buffer macros hung on it early

set macro_clocks [detach_clock_pins $early_clock_pins]

clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] -sink_clustering_enable \
    -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

hang_macro_clocks $macro_clocks core_clk $clock_leads $macro_clock_buffer $macro_clock_delay
