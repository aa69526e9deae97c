# scout_unit clock trees: core_clk to the top's registers, the slices and the index macros; ring_clk to its registers

# The index macros and the slices leave the tree while it is built. The index macros then hang on it early for
# their hold. Each slice hangs ahead of the top's registers by its own insertion delay, so that the registers
# inside it and the top's are clocked together; its timing model's shortest tree path is its early buffer macros'
# clock and does not serve for that. The hanging aims 10 ps beyond its lead, so a lead 10 ps short of the insertion
# delay balances them.
dict set clock_leads scout_slice [expr {[insertion_delay build/scout_slice/views/scout_slice_fast.lib] - 10}]
set macro_clocks [detach_clock_pins $early_clock_pins]

clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] -sink_clustering_enable \
    -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

hang_macro_clocks $macro_clocks core_clk $clock_leads $macro_clock_buffer $macro_clock_delay
