# scout_unit clock trees: core_clk to the top's registers, the slices and the index macros; ring_clk to its registers

# The index macros leave the tree while it is built and hang on it early afterwards. The slices stay on it as sinks,
# and the builder balances them by the insertion delay that their timing models give.
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $early_macros} continue
    set iterm [$inst findITerm clk]
    lappend macro_clocks $iterm
    $iterm disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] -sink_clustering_enable \
    -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

hang_macro_clocks $macro_clocks core_clk $macro_clock_lead $macro_clock_buffer $macro_clock_delay
