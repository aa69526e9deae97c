# scout_unit clock trees: core_clk to the top's registers, the slices and the index macros; ring_clk to its registers

# Sinks by place
proc sink_span {sinks} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Groups of sinks at most span um across (x plus y) and at most size sinks, by halving along the longer side
proc sink_groups {sinks span {size 0}} {
    lassign [sink_span $sinks] width height
    if {[llength $sinks] < 2 || ($width + $height <= $span && ($size == 0 || [llength $sinks] <= $size))} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $span $size] \
        [sink_groups [lrange $sorted $half end] $span $size]]
}

proc group_centre {group} {
    lassign [sink_span $group] width height
    return [list [expr {[tcl::mathfunc::min {*}[lmap sink $group {lindex $sink 1}]] + $width / 2}] \
        [expr {[tcl::mathfunc::min {*}[lmap sink $group {lindex $sink 2}]] + $height / 2}]]
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks [list $iterm {*}[inst_centre [$iterm getInst]]] }
    }
    return $sinks
}

# Clock gates
# The tree builder put the top's two clock gates on a branch of their own and balanced it against the ten levels of
# the register tree with 16 lightly loaded delay buffers. That holds at SS only: at FF the gated registers ran 140 ps
# late, and their hold buffers cost the gated counters 200 ps of setup at SS. Each gate is therefore cloned for
# every cluster of its registers and placed among them, and its clock pin leaves the tree while it is built. After
# the tree, each gate hangs on the tree net that brings its registers closest to the tree's mean at both corners.
proc clone_clock_gates {span size master} {
    set span [dbu $span]
    set block [ord::get_db_block]
    set gates {}
    set clones 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm GCLK]
        set net [$output getNet]
        # An index macro's own gate hangs with its macro.
        set sinks [clock_sinks $net]
        if {[llength $sinks] == 1 && [[[[lindex $sinks 0 0] getInst] getMaster] isBlock]} continue
        set groups [sink_groups [clock_sinks $net] $span $size]
        $inst swapMaster [[ord::get_db] findMaster $master]
        set gate $inst
        set index 0
        foreach group $groups {
            if {$index > 0} {
                set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master] [$inst getName]_clone_$index]
                foreach pin {CLK ENA SE} { [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet] }
                set group_net [odb::dbNet_create $block [$net getName]_clone_$index]
                $group_net setSigType CLOCK
                [$gate findITerm GCLK] connect $group_net
                foreach sink $group { [lindex $sink 0] connect $group_net }
                incr clones
            }
            lassign [group_centre $group] x y
            $gate setLocation [expr {round($x)}] [expr {round($y)}]
            $gate setPlacementStatus PLACED
            lappend gates $gate
            incr index
        }
        puts "clock: [$inst getName] serves [llength [clock_sinks $net]] sinks, [expr {$index - 1}] clones for the rest"
    }
    detailed_placement
    puts "clock: $clones clock gate clones"
    return $gates
}

# Mean latest arrival (ps) of pins at a corner
proc mean_arrival {pins corner} {
    set times {}
    foreach pin $pins {
        set time [pin_arrival $pin max $corner]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { error "clock: no arrivals at the $corner corner" }
    return [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Clock pins of the registers on a clock's tree, without the macros and slices
proc register_clock_pins {clock} {
    return [lmap pin [all_registers -clock_pins -edge_triggered -clock [get_clocks $clock]] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in [concat $::macros $::black_boxes]} continue
        set pin
    }]
}

# The core clock's tree nets, with their driver's latest arrival at both corners and the places of their sinks
proc tree_taps {clock_port} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(clkbuf|far_sink_buffer)_} [$inst getName]]} continue
        set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
        if {$clock_port ni [lmap clock [get_property $output clocks] { get_name $clock }]} continue
        set slow [pin_arrival $output max slow]
        set fast [pin_arrival $output max fast]
        if {$slow eq "" || $fast eq ""} continue
        set net [[$inst findITerm Y] getNet]
        set points {}
        foreach sink [$net getITerms] { lappend points {*}[inst_centre [$sink getInst]] }
        lappend taps [list $net $slow $fast $points]
    }
    return $taps
}

proc tap_distance {points x y} {
    set distance ""
    foreach {point_x point_y} $points {
        set gap [expr {abs($point_x - $x) + abs($point_y - $y)}]
        if {$distance eq "" || $gap < $distance} { set distance $gap }
    }
    return $distance
}

# Hangs a clock pin on the tree net within reach um that brings its registers closest to the wanted arrivals at
# both corners. arrival_script gives the registers' arrival at a corner for the pin as connected. The delay behind
# the pin is measured once on the nearest net, the nets are ranked by the arrivals that it predicts, and the best
# few are tried.
proc hang_on_tree {iterm taps reach wanted_slow wanted_fast arrival_script {tries 6}} {
    lassign [inst_centre [$iterm getInst]] x y
    set near {}
    foreach tap $taps {
        lassign $tap net slow fast points
        set distance [tap_distance $points $x $y]
        if {$distance <= [dbu $reach]} { lappend near [list {*}$tap $distance] }
    }
    if {![llength $near]} { error "clock: no tree net within $reach um of [[$iterm getInst] getName]" }
    set nearest [lindex [lsort -integer -index 4 $near] 0]
    $iterm connect [lindex $nearest 0]
    estimate_parasitics -placement
    set behind_slow [expr {[{*}$arrival_script slow] - [lindex $nearest 1]}]
    set behind_fast [expr {[{*}$arrival_script fast] - [lindex $nearest 2]}]
    $iterm disconnect

    set ranked {}
    foreach tap $near {
        lassign $tap net slow fast
        set miss [expr {max(abs($slow + $behind_slow - $wanted_slow), abs($fast + $behind_fast - $wanted_fast))}]
        lappend ranked [list $net $miss]
    }
    set best ""
    foreach candidate [lrange [lsort -real -index 1 $ranked] 0 [expr {$tries - 1}]] {
        $iterm connect [lindex $candidate 0]
        estimate_parasitics -placement
        set slow [expr {[{*}$arrival_script slow] - $wanted_slow}]
        set fast [expr {[{*}$arrival_script fast] - $wanted_fast}]
        set miss [expr {max(abs($slow), abs($fast))}]
        if {$best eq "" || $miss < [lindex $best 1]} { set best [list [lindex $candidate 0] $miss $slow $fast] }
        $iterm disconnect
    }
    lassign $best net miss slow fast
    $iterm connect $net
    puts [format "clock: %s on %s, %+.1f ps at SS and %+.1f ps at FF from the wanted arrival" \
        [[$iterm getInst] getName] [$net getName] $slow $fast]
    return [list $slow $fast]
}

proc gated_arrival {gate corner} {
    set pins [lmap sink [clock_sinks [[$gate findITerm GCLK] getNet]] {
        set iterm [lindex $sink 0]
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    return [mean_arrival $pins $corner]
}

# A clock pin that no tree net near it serves early enough is fed from beside the tree's root, on a net of its own
# with a repeater every feed_spacing um.
set feed_spacing 60.0
proc feed_from_root {iterm clock_port delay_cell} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $clock_port] getNet]
    set name [[$iterm getInst] getName]
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] ${name}_root]
    $feed setLocation {*}[inst_centre [[lindex [$root getITerms] 0] getInst]]
    $feed setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_feed]
    $net setSigType CLOCK
    [$feed findITerm A] connect $root
    [$feed findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net

    # Repeaters at most feed_spacing um of wire apart on the line from the root to the pin. Slice 3's feed, 430 um
    # long with the resizer's three repeaters at 120 to 140 um, took 256 ps at SS and 196 ps at FF: its wires' delay,
    # which varies less between the corners than a cell's, left the slice 28 ps later at FF than at SS against the
    # registers, whose arrival is nearly all cells. Short segments make the feed's delay mostly cells, like the delay
    # cells of the other feeds.
    lassign [inst_centre $feed] x y
    lassign [inst_centre [$iterm getInst]] target_x target_y
    set length [expr {abs($target_x - $x) + abs($target_y - $y)}]
    set repeaters [expr {int(ceil(double($length) / [dbu $::feed_spacing])) - 1}]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    estimate_parasitics -placement
    for {set index 1} {$index <= $repeaters} {incr index} {
        set fraction [expr {double($index) / ($repeaters + 1)}]
        set repeater_x [microns [expr {round($x + ($target_x - $x) * $fraction)}]]
        set repeater_y [microns [expr {round($y + ($target_y - $y) * $fraction)}]]
        insert_buffer -net [[$iterm getNet] getName] -load_pins [list $pin] -buffer_cell $delay_cell \
            -location [list $repeater_x $repeater_y] -buffer_name ${name}_feed_repeater -net_name ${name}_feed_segment
    }
    puts "clock: $name fed from the root through $repeaters repeaters at $::feed_spacing um"
    # The resizer must see the edits made past it before it changes the netlist itself.
    estimate_parasitics -placement
    repair_clock_nets
    estimate_parasitics -placement
}

proc arrival_miss {arrival_script wanted_slow wanted_fast} {
    return [list [expr {[{*}$arrival_script slow] - $wanted_slow}] [expr {[{*}$arrival_script fast] - $wanted_fast}]]
}

# Where a pin fed from the root is still late, delay cells go in front of the whole register tree, one at a time, so
# that the registers' skew stays as built; the gates and slices hung on the tree move with it.
proc delay_register_tree {clock_port feeds delay_cell} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $clock_port] getNet]
    set tree_roots [lmap iterm [$root getITerms] {
        if {[string match *_root [[$iterm getInst] getName]]} continue
        set iterm
    }]
    set location [inst_centre [[lindex $tree_roots 0] getInst]]
    set delays 0
    while 1 {
        set registers [register_clock_pins $clock_port]
        set wanted_slow [mean_arrival $registers slow]
        set wanted_fast [mean_arrival $registers fast]
        set late ""
        foreach script $feeds {
            lassign [arrival_miss $script $wanted_slow $wanted_fast] slow fast
            set miss [expr {($slow + $fast) / 2}]
            if {$late eq "" || $miss > $late} { set late $miss }
        }
        if {$late eq "" || $late < 8 || $delays == 16} break
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] "register_clock_delay_$delays"]
        $delay setLocation {*}$location
        $delay setPlacementStatus PLACED
        set net [odb::dbNet_create $block "register_clock_$delays"]
        $net setSigType CLOCK
        foreach iterm $tree_roots { $iterm connect $net }
        [$delay findITerm A] connect $root
        [$delay findITerm Y] connect $net
        set tree_roots [list [$delay findITerm A]]
        incr delays
        estimate_parasitics -placement
    }
    if {$late ne ""} {
        puts [format "clock: %d delay cells ahead of the register tree, the latest pin fed from the root %+.1f ps late" \
            $delays $late]
    }
    return [list $wanted_slow $wanted_fast]
}

# Delay cells in front of a pin until it meets the wanted arrivals on average
proc trim_with_delays {iterm arrival_script wanted_slow wanted_fast delay_cell {tag ""}} {
    set block [ord::get_db_block]
    set name [[$iterm getInst] getName]$tag
    set delays 0
    while 1 {
        lassign [arrival_miss $arrival_script $wanted_slow $wanted_fast] slow fast
        if {($slow + $fast) / 2 > -8 || $delays == 24} break
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] ${name}_delay_$delays]
        $delay setLocation {*}[inst_centre [$iterm getInst]]
        $delay setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block ${name}_delayed_$delays]
        $delayed setSigType CLOCK
        [$delay findITerm A] connect [$iterm getNet]
        $iterm disconnect
        [$delay findITerm Y] connect $delayed
        $iterm connect $delayed
        incr delays
        estimate_parasitics -placement
    }
    puts [format "clock: %s with %d delay cells, %+.1f ps at SS and %+.1f ps at FF from the wanted arrival" \
        $name $delays $slow $fast]
}

# A slice's registers: its clock pin's arrival and its routed insertion delay at that corner
proc block_arrival {pin insertion corner} {
    return [expr {[pin_arrival $pin max $corner] + [dict get $insertion $corner]}]
}

# Registers at the level's ports
set port_register_names [port_registers]
puts "clock: [dict size $port_register_names] registers at the ports of the top, the slices and the macros"

# Clones of 32 registers on an ICGx4 gave 75 ps of clock slew at TT, over the limit of 60; 16 halve the load.
set gates [clone_clock_gates 24 16 ICGx4_ASAP7_75t_R]
set gate_clocks [lmap gate $gates {
    set iterm [$gate findITerm CLK]
    $iterm disconnect
    set iterm
}]

# The index macros and the slices leave the tree while it is built. The index macros then hang on it early for
# their hold, and the slices so that their registers meet the top's mean arrival at both corners.
set macro_clocks [detach_clock_pins $early_clock_pins]
set block_clocks {}
set macro_clocks [lmap iterm $macro_clocks {
    if {[[[$iterm getInst] getMaster] getName] in $black_boxes} { lappend block_clocks $iterm; continue }
    set iterm
}]

clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] -sink_clustering_enable \
    -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Far leaf sinks
# The top's flops lie thinly along the slices and the index logic, and a few of the builder's leaves reached a flop
# 100 to 200 um from the rest, at up to 230 ps of clock slew. Every clock net that drives only registers is split
# into groups of at most 30 um across, and each group away from the driver gets a buffer of its own. Cutting all
# clock wires at 40 um instead (repair_clock_nets) added 170 ps to the register tree at SS. A register on a port
# path gets no such buffer, since its delay broke the port skew limit on a lone flop; it moves to the nearest leaf
# net of its own clock's tree instead.
proc split_far_sinks {span buffer} {
    set span [dbu $span]
    set port_registers $::port_register_names
    set leaves {}
    set candidates {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
                set output [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            } elseif {[string match BUF* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]
                    || [string match ICG* [[$inst getMaster] getName]]} {
                set sinks {}
                break
            } else {
                lappend sinks [list $iterm {*}[inst_centre $inst]]
            }
        }
        if {$driver eq "" || $sinks eq ""} continue
        set clocks [lsort [lmap clock [get_property $output clocks] { get_name $clock }]]
        lappend candidates [list $net $driver $sinks $clocks]
        if {[string match clkbuf_* [$driver getName]]} {
            lappend leaves [list $net [concat {*}[lmap sink $sinks { lrange $sink 1 2 }]] $clocks]
        }
    }

    set count 0
    set moved 0
    set far {}
    foreach candidate $candidates {
        lassign $candidate net driver sinks clocks
        lassign [inst_centre $driver] driver_x driver_y
        foreach group [sink_groups $sinks $span] {
            lassign [group_centre $group] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) < $span / 2} continue
            set kept {}
            foreach sink $group {
                lassign $sink iterm sink_x sink_y
                if {![dict exists $port_registers [[$iterm getInst] getName]]} {
                    lappend kept $sink
                    continue
                }
                set nearest ""
                foreach leaf $leaves {
                    if {[lindex $leaf 0] eq $net || [lindex $leaf 2] ne $clocks} continue
                    set distance [tap_distance [lindex $leaf 1] $sink_x $sink_y]
                    if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list [lindex $leaf 0] $distance] }
                }
                if {$nearest ne "" && [lindex $nearest 1] < abs($sink_x - $driver_x) + abs($sink_y - $driver_y)} {
                    $iterm connect [lindex $nearest 0]
                    incr moved
                }
            }
            if {[llength $kept]} { lappend far [list $net $driver_x $driver_y $kept] }
        }
    }

    # The moves went past the resizer, which must see them before it inserts.
    estimate_parasitics -placement
    foreach group $far {
        lassign $group net driver_x driver_y kept
        lassign [group_centre $kept] x y
        if {[llength $kept] == 1} {
            set x [expr {($x + $driver_x) / 2}]
            set y [expr {($y + $driver_y) / 2}]
        }
        set pins [lmap sink $kept {
            set iterm [lindex $sink 0]
            get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]
        insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $buffer \
            -location [list [microns $x] [microns $y]] -buffer_name far_sink_buffer_$count \
            -net_name far_sink_$count
        incr count
    }
    puts "clock: $count groups of far sinks buffered, $moved port registers moved to a nearer leaf"
}
split_far_sinks 30 BUFx8_ASAP7_75t_L
estimate_parasitics -placement

# Leaves of the register tree
# The builder balances the tree's levels, not its arrivals: a leaf that it placed 100 um from its parent ran 60 ps
# after the tree's mean at SS and 50 at FF, and the port registers on it broke the port skew limit (47 ps). Each
# tree net that serves port registers, and whose registers miss the tree's mean arrival by more than tolerance ps at
# either corner, is hung again by its driver's input on the tree net that brings them closest at both corners.
proc pins_arrival {pins corner} { return [mean_arrival $pins $corner] }

proc driver_arrivals {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        return [list [pin_arrival $pin max slow] [pin_arrival $pin max fast]]
    }
    return {}
}

# Each pass predicts a leaf's arrival on another net from the delay behind its present one and moves the leaves that
# gain more than 8 ps, the worst first and at most two onto one net, since the load they add slows that net. The tree
# is then timed again, and each move that left its leaf further out is undone.
proc balance_port_leaves {clock_port tolerance reach passes} {
    set port_registers $::port_register_names
    set moved 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set registers [register_clock_pins $clock_port]
        set wanted_slow [mean_arrival $registers slow]
        set wanted_fast [mean_arrival $registers fast]
        set taps [tree_taps $clock_port]

        # Only nets of the tree's upper levels take a leaf, since a leaf hung on another leaf that moved later
        # formed chains of six leaves.
        set upper [lmap tap $taps {
            if {[regexp {^(clkbuf_leaf|far_sink_buffer)_} [[[lindex $tap 0] getFirstDriverInst] getName]]} continue
            set tap
        }]
        set leaves {}
        set worst 0.0
        set checked 0
        foreach tap $taps {
            set net [lindex $tap 0]
            set pins {}
            set ports 0
            set fed [list $net]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    lappend fed [[$inst findITerm Y] getNet]
                    continue
                }
                if {[$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE" && ![string match ICG* $master]} {
                    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                    if {[dict exists $port_registers [$inst getName]]} { incr ports }
                }
            }
            if {!$ports || ![llength $pins]} continue
            incr checked
            set slow [expr {[mean_arrival $pins slow] - $wanted_slow}]
            set fast [expr {[mean_arrival $pins fast] - $wanted_fast}]
            set miss [expr {max(abs($slow), abs($fast))}]
            set worst [expr {max($worst, $miss)}]
            if {$miss > $tolerance} { lappend leaves [list $net $slow $fast $miss $fed] }
        }
        set moves {}
        set taken {}
        foreach leaf [lsort -real -decreasing -index 3 $leaves] {
            lassign $leaf net slow fast miss fed
            set driver [$net getFirstDriverInst]
            set input [$driver findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
            set parent [driver_arrivals [$input getNet]]
            if {![llength $parent]} continue
            set behind_slow [expr {$slow + $wanted_slow - [lindex $parent 0]}]
            set behind_fast [expr {$fast + $wanted_fast - [lindex $parent 1]}]
            lassign [inst_centre $driver] x y
            set best ""
            foreach candidate $upper {
                lassign $candidate candidate_net tap_slow tap_fast points
                if {$candidate_net in $fed || [tap_distance $points $x $y] > [dbu $reach]} continue
                if {[dict exists $taken [$candidate_net getName]] && [dict get $taken [$candidate_net getName]] >= 2} continue
                set predicted [expr {max(abs($tap_slow + $behind_slow - $wanted_slow), \
                    abs($tap_fast + $behind_fast - $wanted_fast))}]
                if {$best eq "" || $predicted < [lindex $best 1]} { set best [list $candidate_net $predicted] }
            }
            if {$best eq "" || [lindex $best 1] > $miss - 8 || [lindex $best 0] eq [$input getNet]} continue
            lappend moves [list $input [lindex $best 0] [$input getNet] $net $miss]
            dict incr taken [[lindex $best 0] getName]
        }
        foreach move $moves {
            lassign $move input net
            $input disconnect
            $input connect $net
        }
        estimate_parasitics -placement
        set undone 0
        foreach move $moves {
            lassign $move input net old leaf miss
            set pins [lmap iterm [$leaf getITerms] {
                if {![$iterm isInputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
                get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }]
            set after [expr {max(abs([mean_arrival $pins slow] - $wanted_slow), abs([mean_arrival $pins fast] - $wanted_fast))}]
            if {$after < $miss} continue
            $input disconnect
            $input connect $old
            incr undone
        }
        if {$undone} { estimate_parasitics -placement }
        incr moved [expr {[llength $moves] - $undone}]
        puts [format "clock: balancing pass %d, %d of %d port leaves moved and %d of them back, the worst %.1f ps from the mean before" \
            $pass [llength $moves] $checked $undone $worst]
        if {[llength $moves] == $undone} break
    }
    # A tree buffer left without loads goes, and so does one that then drives only such a buffer.
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match clkbuf_* [$inst getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            odb::dbInst_destroy $inst
            incr removed
            set found 1
        }
    }
    puts "clock: $moved leaf moves, $removed tree buffers left unloaded removed"
}
# Gates and slices on the tree
# Both aim at the mean arrival of the register tree. A slice's registers follow its clock pin by the routed
# insertion delay of its timing model at that corner.
set registers [register_clock_pins core_clk]
set wanted_slow [mean_arrival $registers slow]
set wanted_fast [mean_arrival $registers fast]
puts [format "clock: register tree mean arrival %.1f ps at SS, %.1f ps at FF, %d registers" $wanted_slow \
    $wanted_fast [llength $registers]]
set taps [tree_taps core_clk]
foreach iterm $gate_clocks {
    hang_on_tree $iterm $taps 60 $wanted_slow $wanted_fast [list gated_arrival [$iterm getInst]]
}

# Each slice's clock pin, on its west edge, gets a buffer in the channel beside it, whose input hangs on the tree.
set insertion [dict create slow [insertion_delay build/scout_slice/views/scout_slice_slow.lib] \
    fast [insertion_delay build/scout_slice/views/scout_slice_fast.lib]]
puts [format "clock: slice insertion delay %.1f ps at SS, %.1f ps at FF" [dict get $insertion slow] \
    [dict get $insertion fast]]
set block [ord::get_db_block]
set fed {}
set slice_clocks {}
foreach iterm $block_clocks {
    set name [[$iterm getInst] getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] ${name}_clock_buffer]
    set box [$iterm getBBox]
    $buffer setLocation [expr {[$box xMin] - [dbu 3.0]}] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    set script [list block_arrival $pin $insertion]
    lappend slice_clocks [list [$buffer findITerm A] $script]
    lassign [hang_on_tree [$buffer findITerm A] $taps 120 $wanted_slow $wanted_fast $script] slow fast
    if {min($slow, $fast) > 15} {
        feed_from_root [$buffer findITerm A] core_clk $macro_clock_delay
        lappend fed [list [$buffer findITerm A] $script]
    }
}
lassign [delay_register_tree core_clk [lmap feed $fed { lindex $feed 1 }] $macro_clock_delay] wanted_slow wanted_fast
foreach feed $fed {
    lassign $feed iterm script
    trim_with_delays $iterm $script $wanted_slow $wanted_fast $macro_clock_delay
}
detailed_placement
estimate_parasitics -placement

hang_macro_clocks $macro_clocks core_clk $clock_leads $macro_clock_buffer $macro_clock_delay
# The hanging may take its unused root buffer out again past the resizer.
estimate_parasitics -placement

# The hanging takes the latest tree net that leaves a macro its lead, but the nets near a gated index macro are
# far apart in time: its gate went on the tree's first level, 148.5 and 116.9 ps ahead of the registers at FF
# against the 45 ps wanted, which the address and data paths into the macro paid at SS. Delay cells go in front of
# such a gate's clock pin, one at a time, while its lead at FF is over twice macro_lead_spare ps beyond the wanted
# and at least macro_lead_spare ps beyond it stay.
set macro_lead_spare 15.0
proc trim_macro_leads {leads delay_cell spare} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $leads $master] || $master in $::black_boxes} continue
        set wanted [dict get $leads $master]
        set launch [launch_arrival $inst]
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"] {
            set iterm [sta::sta_to_db_pin $pin]
            set driver [[$iterm getNet] getFirstDriverInst]
            set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
            set delays 0
            set lead [macro_lead $launch $pin]
            while {$lead - $wanted > 2 * $spare && $delays < 16} {
                set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] \
                    [$driver getName]_lead_delay_$delays]
                $delay setLocation {*}[inst_centre $driver]
                $delay setPlacementStatus PLACED
                set delayed [odb::dbNet_create $block [$driver getName]_lead_delayed_$delays]
                $delayed setSigType CLOCK
                [$delay findITerm A] connect [$input getNet]
                $input disconnect
                [$delay findITerm Y] connect $delayed
                $input connect $delayed
                set next [macro_lead $launch $pin]
                if {$next - $wanted < $spare} {
                    # One cell too many: the gate goes back on the net ahead of it.
                    $input disconnect
                    $input connect [[$delay findITerm A] getNet]
                    odb::dbInst_destroy $delay
                    odb::dbNet_destroy $delayed
                    estimate_parasitics -placement
                    break
                }
                set lead $next
                incr delays
            }
            set slow_lead [expr {[pin_arrival_min_slow $inst] - [pin_arrival $pin max slow]}]
            puts [format "clock: %s/%s with %d delay cells, leads its registers by %.1f ps at FF and %.1f ps at SS" \
                [$inst getName] [get_property $pin lib_pin_name] $delays $lead $slow_lead]
        }
    }
}
# launch_arrival (flow/lib/clock.tcl) at the slow corner, kept here so that the slice's clock stage keeps its inputs
proc pin_arrival_min_slow {inst} {
    set earliest ""
    foreach start [get_fanin -to [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] \
            -startpoints_only -flat] {
        if {[get_property $start is_port] || ![get_property $start is_register_clock]} continue
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $start]] getMaster] isBlock]} continue
        set time [pin_arrival $start min slow]
        if {$time ne "" && ($earliest eq "" || $time < $earliest)} { set earliest $time }
    }
    return $earliest
}
trim_macro_leads $clock_leads $macro_clock_delay $macro_lead_spare
detailed_placement
estimate_parasitics -placement

# Broadcast inputs of the slices
# The resizer neither buffers nor counts the wire into a hardened block's pin, so a net that feeds several slices
# (the crossing number, orbit and start) ran 550 um to slice 3 with a 1 ns transition. Each slice pin of such a net
# gets a buffer just south of it once the slices hang on the tree, so that the hanging still sees the registers
# that launch into the slice, and the repairs that follow see only standard-cell loads.
#
# The slice's model gives each input one setup and one hold time, taken at the ideal transition of the views'
# session, while 909 of the 1,428 slice inputs were driven over long wires at 30 to 270 ps of transition: flat
# timing put the slice's first gates 50 ps later than the model did on the scan input of slice 3. A slice input
# whose driver stands farther than slice_pin_reach um from the pin therefore gets a small buffer just south of it
# too, so that every slice input switches about as fast as the model assumes.
set slice_input_buffer BUFx4_ASAP7_75t_L
set slice_pin_buffer BUFx2_ASAP7_75t_L
set slice_pin_reach 12.0
set slice_input_buffers 0
set slice_pin_buffers 0
set broadcast_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} continue
    set slice_pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
            lappend slice_pins $iterm
        }
    }
    if {[llength $slice_pins] == 1} {
        set iterm [lindex $slice_pins 0]
        set box [$iterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [expr {[microns [$box yMin]] - 2.0}]
        set driver [$net getFirstDriverInst]
        if {$driver ne "NULL" && $driver ne ""} {
            lassign [inst_centre $driver] driver_x driver_y
            if {abs([microns $driver_x] - $x) + abs([microns $driver_y] - $y) <= $slice_pin_reach} continue
        }
        insert_buffer -net [$net getName] \
            -load_pins [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] \
            -buffer_cell $slice_pin_buffer -location [list $x $y] -buffer_name slice_pin_buffer -net_name slice_pin
        incr slice_pin_buffers
        continue
    }
    if {[llength $slice_pins] < 2} continue
    set loads {}
    foreach iterm $slice_pins {
        set box [$iterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [expr {[microns [$box yMin]] - 2.0}]
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        insert_buffer -net [$net getName] -load_pins [list $pin] \
            -buffer_cell $slice_input_buffer -location [list $x $y] \
            -buffer_name slice_input_buffer_$slice_input_buffers -net_name slice_input_$slice_input_buffers
        set buffer [[$iterm getNet] getFirstDriverInst]
        lappend loads [list [$buffer findITerm A] $x]
        incr slice_input_buffers
    }
    lappend broadcast_nets [list $net $loads $y]
}
puts "clock: $slice_input_buffers buffers at slice pins of nets that feed several slices, $slice_pin_buffers at\
    slice pins of single long nets"

# Broadcast trunks
# Each such net then runs as a trunk 2 um below the slice buffers, with a repeater every broadcast_spacing um of
# wire on either side of its driver, and each slice buffer hangs on the segment that passes it. The setup repair
# keeps them (setup_repair_options).
set broadcast_spacing 80.0
set broadcast_repeaters 0
proc repeat_trunk {net loads x y spacing buffer} {
    set count 0
    while {[llength $loads]} {
        set beyond [lmap load $loads {
            if {abs([lindex $load 1] - $x) <= $spacing} continue
            set load
        }]
        if {![llength $beyond]} break
        set direction [expr {[lindex $beyond 0 1] > $x ? 1 : -1}]
        set x [expr {$x + $direction * $spacing}]
        set first [lindex $beyond 0 0]
        insert_buffer -net [$net getName] \
            -load_pins [lmap load $beyond { get_pins [[[lindex $load 0] getInst] getName]/A }] \
            -buffer_cell $buffer -location [list $x $y] -buffer_name broadcast_repeater -net_name broadcast_segment
        set repeater [[$first getNet] getFirstDriverInst]
        set net [$first getNet]
        set loads $beyond
        incr count
    }
    return $count
}
foreach broadcast $broadcast_nets {
    lassign $broadcast net loads buffer_y
    set trunk_y [expr {$buffer_y - 2.0}]
    lassign [inst_centre [$net getFirstDriverInst]] driver_x driver_y
    set x [microns $driver_x]
    set y [microns $driver_y]

    # A driver far below the trunk gets a riser to it first.
    if {abs($y - $trunk_y) > $broadcast_spacing / 2} {
        set first [lindex $loads 0 0]
        insert_buffer -net [$net getName] \
            -load_pins [lmap load $loads { get_pins [[[lindex $load 0] getInst] getName]/A }] \
            -buffer_cell $slice_input_buffer -location [list $x $trunk_y] -buffer_name broadcast_riser \
            -net_name broadcast_rise
        set riser [[$first getNet] getFirstDriverInst]
        set net [$first getNet]
        incr broadcast_repeaters
    }
    set east [lmap load $loads { if {[lindex $load 1] <= $x} continue; set load }]
    set west [lmap load $loads { if {[lindex $load 1] > $x} continue; set load }]
    incr broadcast_repeaters [repeat_trunk $net [lsort -real -index 1 $east] $x $trunk_y $broadcast_spacing \
        $slice_input_buffer]
    incr broadcast_repeaters [repeat_trunk $net [lsort -real -decreasing -index 1 $west] $x $trunk_y \
        $broadcast_spacing $slice_input_buffer]
}
puts "clock: [llength $broadcast_nets] broadcast nets, $broadcast_repeaters repeaters at $broadcast_spacing um"
detailed_placement -max_displacement {100 20}
estimate_parasitics -placement

# The other nets into the slices and the long nets of the top
repair_design -max_wire_length 100 -slew_margin 20 -cap_margin 20

# Last edits, once the repairs have placed their buffers
# The repairs and the legalisation that follow the tree moved its leaves' arrivals by up to 100 ps, so the port
# leaves are balanced again, the gates hung again where their registers miss the mean by more than 20 ps, and a
# slice whose registers now run early gets delay cells in front of its clock buffer.
proc finish_clock_tree {} {
    estimate_parasitics -placement
    balance_port_leaves core_clk 15 80 8
    estimate_parasitics -placement
    set registers [register_clock_pins core_clk]
    set wanted_slow [mean_arrival $registers slow]
    set wanted_fast [mean_arrival $registers fast]
    puts [format "clock: register tree mean arrival %.1f ps at SS, %.1f ps at FF after the repairs" $wanted_slow \
        $wanted_fast]
    foreach iterm $::gate_clocks {
        set script [list gated_arrival [$iterm getInst]]
        lassign [arrival_miss $script $wanted_slow $wanted_fast] slow fast
        if {max(abs($slow), abs($fast)) <= 20} continue
        $iterm disconnect
        hang_on_tree $iterm [tree_taps core_clk] 60 $wanted_slow $wanted_fast $script
    }
    foreach slice $::slice_clocks {
        lassign $slice iterm script
        trim_with_delays $iterm $script $wanted_slow $wanted_fast $::macro_clock_delay _final
    }
    detailed_placement
    estimate_parasitics -placement
}
