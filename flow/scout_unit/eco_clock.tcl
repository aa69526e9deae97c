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

# Far registers of a leaf
# unit-gate-2's sign-off read 61.9 and 60.0 ps of clock slew at TT (limit 60) at two port registers of one leaf,
# 89 and 107 um from its buffer and 9 and 19 um from another leaf's, where the clock stage had moved them for their
# arrival. Their slew is mostly the wire's, 67.4 ps at SS by the flow's extraction. A register whose clock pin
# sees more than eco_clock_slew ps at SS moves to the nearest leaf of its clock whose buffer stands within
# eco_clock_reach um, if that leaf's own pins see at most eco_clock_slew / 2 ps and, for a port register, its port
# registers lie within the port-leaf step's bounds about the mean. The moved pin has no extracted wire yet, so the
# target leaf's own figures stand for it. Both leaves' nets are made again once the incremental route begins, as
# the delay cells' are (clock_cells).
# On unit-gate-3 the hold repair, which timed the moved pin without its wire, left slice_data[767]_reg 2.8 ps short of
# hold at FF once the new wire was extracted, 12.8 ps under the repair's margin. So the clock pin of a moved register
# is repaired against a hold uncertainty raised by eco_moved_hold_margin ps, more than that shortfall.
set eco_clock_slew 60.0
set eco_clock_reach 25.0
set eco_moved_hold_margin 15.0
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![regexp {^(clkbuf_leaf|far_sink_buffer)_} [$driver getName]]} continue
    set clocks [lmap clock [get_property [get_pins [$driver getName]/Y] clocks] { get_name $clock }]
    if {$clocks ne "core_clk"} continue
    lappend leaves [list $net $driver [inst_centre $driver]]
}
proc sink_slews {net} {
    set slews {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend slews [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
    }
    return $slews
}
set moved_registers 0
foreach pin $registers {
    set slew [get_property $pin slew_max_rise]
    if {$slew <= $eco_clock_slew} continue
    set iterm [sta::sta_to_db_pin $pin]
    set from [$iterm getNet]
    lassign [inst_centre [$iterm getInst]] x y
    set target ""
    set nearest ""
    foreach leaf $leaves {
        lassign $leaf net driver centre
        if {$net eq $from} continue
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$distance > [dbu $eco_clock_reach] || ($nearest ne "" && $distance >= $nearest)} continue
        if {[tcl::mathfunc::max {*}[sink_slews $net]] > $eco_clock_slew / 2} continue
        set misses [leaf_port_misses $net $ports $wanted_slow $wanted_fast]
        if {[dict exists $ports [[$iterm getInst] getName]] && [llength $misses] && \
                ([tcl::mathfunc::min {*}$misses] < -$eco_leaf_early || [tcl::mathfunc::max {*}$misses] > $eco_leaf_late)} {
            continue
        }
        set target $leaf
        set nearest $distance
    }
    if {$target eq ""} {
        puts [format "eco: %s at %.1f ps of clock slew, no leaf within %.0f um to take it" [get_full_name $pin] $slew \
            $eco_clock_reach]
        continue
    }
    lassign $target net driver
    $iterm disconnect
    $iterm connect $net
    foreach cell [list [$driver getName] [[$from getFirstDriverInst] getName]] {
        if {$cell ni $clock_cells} { lappend clock_cells $cell }
    }
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $eco_moved_hold_margin}] $pin
    incr moved_registers
    incr clock_edits
    puts [format "eco: %s at %.1f ps of clock slew moved from %s to %s, %.1f um from its buffer" [get_full_name $pin] \
        $slew [$from getName] [$net getName] [microns $nearest]]
}
puts "eco: $moved_registers registers moved to a nearer leaf for their clock slew"
