# Port leaves of the routed tree
# Routing moves the leaves' arrivals by some ps from the clock stage's estimates. With the extraction read, a leaf
# whose earliest port register runs more than eco_leaf_early ps ahead of the registers' mean at either corner gets
# delay cells in front of its buffer, one at a time, while its latest port register stays eco_leaf_late ps or more
# inside the mean. The ECO's repair and incremental route then take them in.
source flow/lib/clock.tcl
set eco_leaf_early 33.0
set eco_leaf_late 30.0
set eco_leaf_delay BUFx4_ASAP7_75t_L

proc leaf_port_misses {net ports wanted_slow wanted_fast} {
    set misses {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![dict exists $ports [[$iterm getInst] getName]]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend misses [expr {[pin_arrival $pin max slow] - $wanted_slow}] [expr {[pin_arrival $pin max fast] - $wanted_fast}]
    }
    return $misses
}

set ports [port_registers]
set registers [lmap pin [all_registers -clock_pins -edge_triggered -clock [get_clocks core_clk]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in [concat $macros $black_boxes]} continue
    set pin
}]
set times {slow {} fast {}}
foreach pin $registers {
    foreach corner {slow fast} {
        set time [pin_arrival $pin max $corner]
        if {$time ne ""} { dict lappend times $corner $time }
    }
}
set wanted_slow [expr {[tcl::mathop::+ {*}[dict get $times slow]] / [llength [dict get $times slow]]}]
set wanted_fast [expr {[tcl::mathop::+ {*}[dict get $times fast]] / [llength [dict get $times fast]]}]

set clock_edits 0
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![regexp {^(clkbuf|far_sink_buffer)_} [$driver getName]]} continue
    set clocks [lmap clock [get_property [get_pins [$driver getName]/Y] clocks] { get_name $clock }]
    if {$clocks ne "core_clk"} continue
    set misses [leaf_port_misses $net $ports $wanted_slow $wanted_fast]
    if {![llength $misses] || [tcl::mathfunc::min {*}$misses] >= -$eco_leaf_early} continue
    set before [tcl::mathfunc::min {*}$misses]
    set input [$driver findITerm A]
    set delays 0
    while {$delays < 3} {
        # Halfway along the feed, and at least 4 um from the leaf's buffer: a delay cell that the legaliser put
        # beside it was joined by the router's patch alone, which extraction does not see.
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $eco_leaf_delay] [$driver getName]_eco_delay_$delays]
        lassign [inst_centre $driver] x y
        lassign [inst_centre [[$input getNet] getFirstDriverInst]] feed_x feed_y
        set step_x [expr {($feed_x - $x) / 2}]
        set step_y [expr {($feed_y - $y) / 2}]
        if {abs($step_x) + abs($step_y) < [dbu 4.0]} { set step_x [expr {$step_x < 0 ? -[dbu 4.0] : [dbu 4.0]}] }
        $delay setLocation [expr {round($x + $step_x)}] [expr {round($y + $step_y)}]
        $delay setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block [$driver getName]_eco_delayed_$delays]
        $delayed setSigType CLOCK
        [$delay findITerm A] connect [$input getNet]
        $input disconnect
        [$delay findITerm Y] connect $delayed
        $input connect $delayed
        lappend clock_cells [$delay getName]
        set trial [leaf_port_misses $net $ports $wanted_slow $wanted_fast]
        if {[tcl::mathfunc::max {*}$trial] > $eco_leaf_late} {
            set feed [[$delay findITerm A] getNet]
            $input disconnect
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $delayed
            $input connect $feed
            break
        }
        set misses $trial
        incr delays
        incr clock_edits
        if {[tcl::mathfunc::min {*}$misses] >= -$eco_leaf_early} break
    }
    puts [format "eco: %s with %d delay cells, its port registers %+.1f ps from the mean before, %+.1f to %+.1f after" \
        [$net getName] $delays $before [tcl::mathfunc::min {*}$misses] [tcl::mathfunc::max {*}$misses]]
}
puts "eco: $clock_edits delay cells in front of early port leaves"
