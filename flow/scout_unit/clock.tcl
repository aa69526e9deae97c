# scout_unit clock trees: core_clk to the top's registers, the slices and the index macros; ring_clk to its registers

# The credits come in the other way and need hold delay ahead of the later slice registers. Each gets a buffer in
# the channel west of its slice, which the hold repair after the tree can pad; four nets round a slice cost little.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^link(\d+)_credit$} [$bterm getName] -> slice]} continue
    set net [$bterm getNet]
    $net setDoNotTouch 0
    set box [[[ord::get_db_block] findInst u_slice$slice] getBBox]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
        -location [list [expr {[microns [$box xMin]] - 5.0}] [expr {[microns [$box yMax]] - 3.0}]] \
        -buffer_name credit_buffer_$slice -net_name credit_$slice
}

# The index macros and the slices leave the tree while it is built. The index macros then hang on it early for
# their hold. Each slice hangs ahead of the earliest top register that launches into it, by its own insertion
# delay less 80 ps; its timing model's shortest tree path is its early buffer macros' clock and does not serve for
# that. With the full insertion delay the slices' registers ran 60 to 90 ps ahead of the top's mean arrival at FF,
# so the links, which reach their pins without buffers, missed hold, and the crossing broadcast to slice 3 missed
# setup at SS. The top's paths into the slices take the hold buffers instead.
dict set clock_leads scout_slice [expr {[insertion_delay build/scout_slice/views/scout_slice_fast.lib] - 80}]
set macro_clocks [detach_clock_pins $early_clock_pins]

clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] -sink_clustering_enable \
    -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

hang_macro_clocks $macro_clocks core_clk $clock_leads $macro_clock_buffer $macro_clock_delay

# Broadcast inputs of the slices
# The resizer neither buffers nor counts the wire into a hardened block's pin, so a net that feeds several slices
# (the crossing number, orbit and start) ran 550 um to slice 3 with a 1 ns transition. Each slice pin of such a net
# gets a buffer just south of it once the slices hang on the tree, so that the hanging still sees the registers
# that launch into the slice, and the repairs that follow see only standard-cell loads.
set slice_input_buffer BUFx4_ASAP7_75t_L
set slice_input_buffers 0
foreach net [[ord::get_db_block] getNets] {
    set slice_pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal] && ![$net isSpecial]} {
            lappend slice_pins $iterm
        }
    }
    if {[llength $slice_pins] < 2} continue
    foreach iterm $slice_pins {
        set box [$iterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [expr {[microns [$box yMin]] - 2.0}]
        insert_buffer -net [$net getName] -load_pins [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] \
            -buffer_cell $slice_input_buffer -location [list $x $y] \
            -buffer_name slice_input_buffer_$slice_input_buffers -net_name slice_input_$slice_input_buffers
        incr slice_input_buffers
    }
}
puts "clock: $slice_input_buffers buffers at slice pins of nets that feed several slices"
detailed_placement -max_displacement {100 20}
estimate_parasitics -placement
