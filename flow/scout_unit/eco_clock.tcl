# Port leaves of the routed tree
# Routing moves the leaves' arrivals by some ps from the clock stage's estimates. With the extraction read, a leaf
# whose earliest port register runs more than eco_leaf_early ps ahead of the registers' mean at either corner gets
# delay cells in front of its buffer, one at a time, while its latest port register stays eco_leaf_late ps or more
# inside the mean. The ECO's repair and incremental route then take them in.
source flow/lib/clock.tcl
source flow/lib/eco_leaves.tcl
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
    set delays 0
    while {$delays < 3} {
        set delay [insert_leaf_delay $driver $delays $eco_leaf_delay]
        set trial [leaf_port_misses $net $ports $wanted_slow $wanted_fast]
        if {[tcl::mathfunc::max {*}$trial] > $eco_leaf_late} {
            remove_leaf_delay $driver $delay
            break
        }
        lappend clock_cells [$delay getName]
        set misses $trial
        incr delays
        incr clock_edits
        if {[tcl::mathfunc::min {*}$misses] >= -$eco_leaf_early} break
    }
    puts [format "eco: %s with %d delay cells, its port registers %+.1f ps from the mean before, %+.1f to %+.1f after" \
        [$net getName] $delays $before [tcl::mathfunc::min {*}$misses] [tcl::mathfunc::max {*}$misses]]
}
puts "eco: $clock_edits delay cells in front of early port leaves"
