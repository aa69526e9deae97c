# scout_unit clock trees: core_clk to the top's registers, the slices and the index macros; ring_clk to its registers

# The index macros and the slices leave the tree while it is built. The index macros then hang on it early for
# their hold. Each slice hangs ahead of the earliest top register that launches into it, by its own insertion
# delay less 80 ps; its timing model's shortest tree path is its early buffer macros' clock and does not serve for
# that. With the full insertion delay the slices' registers ran 60 to 90 ps ahead of the top's mean arrival at FF,
# so the links missed hold, and the crossing broadcast to slice 3 missed setup at SS. The top's paths into the
# slices take the hold buffers instead.
dict set clock_leads scout_slice [expr {[insertion_delay build/scout_slice/views/scout_slice_fast.lib] - 80}]
set macro_clocks [detach_clock_pins $early_clock_pins]

clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] -sink_clustering_enable \
    -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Far leaf sinks
# The top's flops lie thinly along the slices and the index logic, and a few of the builder's leaves reached a flop
# 100 to 200 um from the rest, at up to 230 ps of clock slew. Every clock net that drives only registers is split
# into groups of at most 30 um across, and each group away from the driver gets a buffer of its own. Cutting all
# clock wires at 40 um instead (repair_clock_nets) added 170 ps to the register tree at SS.
proc sink_span {sinks} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc sink_groups {sinks span} {
    lassign [sink_span $sinks] width height
    if {[llength $sinks] < 2 || $width + $height <= $span} { return [list $sinks] }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
        [sink_groups [lrange $sorted $half end] $span]]
}
proc split_far_sinks {span buffer} {
    set span [dbu $span]
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[string match BUF* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
                set sinks {}
                break
            } else {
                lappend sinks [list $iterm {*}[inst_centre $inst]]
            }
        }
        if {$driver eq "" || $sinks eq ""} continue
        lassign [inst_centre $driver] driver_x driver_y
        foreach group [sink_groups $sinks $span] {
            lassign [sink_span $group] width height
            set x [expr {[tcl::mathfunc::min {*}[lmap sink $group {lindex $sink 1}]] + $width / 2}]
            set y [expr {[tcl::mathfunc::min {*}[lmap sink $group {lindex $sink 2}]] + $height / 2}]
            if {abs($x - $driver_x) + abs($y - $driver_y) < $span / 2} continue
            if {[llength $group] == 1} {
                set x [expr {($x + $driver_x) / 2}]
                set y [expr {($y + $driver_y) / 2}]
            }
            set pins [lmap sink $group {
                set iterm [lindex $sink 0]
                get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }]
            insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $buffer \
                -location [list [microns $x] [microns $y]] -buffer_name far_sink_buffer_$count \
                -net_name far_sink_$count
            incr count
        }
    }
    puts "clock: $count groups of far sinks buffered"
}
split_far_sinks 30 BUFx8_ASAP7_75t_L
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

# The broadcast nets now run 200 um and more between the slice buffers. Extraction gave them 130 ps more slew at SS
# than the placement estimate that the repair had met, so their wires are cut shorter.
repair_design -max_wire_length 100 -slew_margin 20 -cap_margin 20
