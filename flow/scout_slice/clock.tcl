# scout_slice clock tree: registers on the tree from the core_clk pin, buffer macros hung on it early

# The macros leave the tree while it is built, so that it balances the registers alone.
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $early_macros} continue
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        lappend macro_clocks $iterm
        $iterm disconnect
    }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] -sink_clustering_enable \
    -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

hang_macro_clocks $macro_clocks core_clk $macro_clock_lead $macro_clock_buffer $macro_clock_delay
