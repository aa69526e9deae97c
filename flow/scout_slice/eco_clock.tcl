# Registers that capture the ring inputs
# The port budgets start at the registers' mean clock arrival, taken late at the slow corner, while a register that
# captures an input port's path takes its clock early, so a register on an early leaf loses its leaf's lead and the
# derate on the whole tree. On slice-gate-6 this left ring_in_node[2] into u_node.read_id_reg 6.6 ps short at SS,
# its leaf 47 ps ahead of the budgets' reference register. A whole leaf cannot move later: on the same leaf, short
# ring-input paths into the node's hop registers hold by only 4.6 ps at FF, and a try that delayed the leaf (two
# cells) came back as five hold buffers on ring_in_reg[1] into u_node.u_truncated.write_reg and -3.0 ps of setup
# there. So each register that captures an input port's path with less than eco_port_capture ps of setup at the
# slow corner gets delay cells of its own on its clock pin, one at a time, while a cell widens the smaller side of
# its window: its setup at the slow corner over the ECO's setup margin, or its hold at the fast corner over its hold
# margin. Each round tries the cells of eco_skew_delays and keeps the one that widens it most, since the window of
# u_node.read_id_reg (-2.2 ps of setup at SS, +13.4 ps of hold at FF on slice-gate-7's route) is narrower than a
# BUFx4's delay. Every path that leaves the register keeps eco_skew_launch ps of setup.
source flow/lib/clock.tcl
source flow/lib/eco_leaves.tcl
set eco_port_capture 20.0
set eco_skew_launch 60.0
set eco_skew_delays {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}

proc worst_slack {paths} { expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6} }
# Worst setup (ps, slow corner) into a register and from it, and worst hold (ps, fast corner) into it
proc register_slacks {inst} {
    list [worst_slack [find_timing_paths -to $inst -path_delay max -corner slow]] \
        [worst_slack [find_timing_paths -from $inst -path_delay max -corner slow]] \
        [worst_slack [find_timing_paths -to $inst -path_delay min -corner fast]]
}
# The smaller side of a register's window over the ECO's margins
proc capture_window {capture hold} { expr {min($capture - $::setup_margin, $hold - $::hold_margin)} }

set block [ord::get_db_block]
# A path search frees the path ends of the one before, so the ends are read out first.
set ends {}
foreach end [find_timing_paths -path_delay max -corner slow -slack_max $eco_port_capture -group_path_count 1000 \
        -endpoint_path_count 1] {
    lappend ends [list [get_property $end startpoint] [get_property $end endpoint]]
}
set registers {}
foreach end $ends {
    lassign $end start pin
    if {![get_property $start is_port] || [get_property $pin is_port]} continue
    set inst [get_cells -of_objects $pin]
    set clock_pin [[sta::sta_to_db_inst $inst] findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} { dict set registers [get_full_name $inst] $inst }
}

set skewed 0
dict for {name inst} $registers {
    set clock_pin [[sta::sta_to_db_inst $inst] findITerm CLK]
    lassign [register_slacks $inst] capture launch hold
    set before [list $capture $hold]
    set delays 0
    while {$delays < 3 && $capture < $eco_port_capture} {
        set best ""
        foreach master $eco_skew_delays {
            set delay [insert_clock_delay $clock_pin clock_skew_$clock_edits $master]
            lassign [register_slacks $inst] trial_capture trial_launch trial_hold
            remove_clock_delay $clock_pin $delay
            if {$trial_launch < $eco_skew_launch} continue
            set window [capture_window $trial_capture $trial_hold]
            if {$window > [capture_window $capture $hold] && ($best eq "" || $window > [lindex $best 1])} {
                set best [list $master $window $trial_capture $trial_launch $trial_hold]
            }
        }
        if {$best eq ""} break
        lassign $best master window capture launch hold
        set delay [insert_clock_delay $clock_pin clock_skew_$clock_edits $master]
        lappend clock_cells [$delay getName]
        incr delays
        incr clock_edits
    }
    puts [format "eco: %s with %d delay cells, setup %+.1f ps and hold %+.1f ps before, %+.1f and %+.1f after,\
        launch %+.1f" $name $delays {*}$before $capture $hold $launch]
}
puts "eco: $clock_edits delay cells on clock pins of registers that capture input ports"
