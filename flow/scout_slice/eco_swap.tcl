# Flavour swap of the ECO revision's slice: the new gates hang on the ring inputs' nets, whose paths cross the slice
# in the 30% of the period that the ring leaves them, so a few of those paths come out short of setup. Cells on them
# take the fastest flavour of the same cell, which shares the layout but for the implant: no cell moves and no wire
# changes. Those paths carry hold buffers as well, so each swap is kept only if the worst hold slack at the fast
# corner stays at or above hold_floor, and cells other than hold buffers are tried first.
source flow/lib/open.tcl
source flow/lib/checks.tcl
dict set stage_files swap 5_3_swap.odb
set stage_files [dict replace $stage_files route 5_2_eco.odb]
open_stage route

# The ECO stage's extraction, since extraction here would drop the router's patches from the database that is saved
foreach corner {slow fast} { read_spef -corner $corner $build/5_2_eco.spef }
read_constraints
report_stage swap_before

set setup_margin 2
set hold_floor 2
set fastest [lindex $flavours end]

# The worst slack comes in seconds; a path's slack property is already in the libraries' unit, ps, as the margins are.
proc worst_hold {} { sta::time_sta_ui [sta::worst_slack_cmd min] }
proc end_slack {end} { get_property $end slack }
# The worst setup path to an endpoint, a register pin or an output port, found again after every change
proc path_to {name} {
    set end [get_pins -quiet $name]
    if {![llength $end]} { set end [get_ports $name] }
    lindex [find_timing_paths -path_delay max -corner slow -to $end -group_path_count 1] 0
}

# The cells of a path that may take the fastest flavour: hold buffers last
proc candidates {end} {
    set plain {}
    set hold {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> base flavour] || $flavour eq $::fastest} continue
        if {[[$inst getMaster] isSequential] || [string match ICG* $master]} continue
        if {[[ord::get_db] findMaster $base$::fastest] eq "NULL"} continue
        if {$inst in $plain || $inst in $hold} continue
        if {[string match hold* [$inst getName]]} { lappend hold $inst } else { lappend plain $inst }
    }
    return [concat $plain $hold]
}

set hold_start [worst_hold]
puts [format "swap: worst hold %.1f ps before, floor %.1f ps" $hold_start $hold_floor]
if {$hold_start < $hold_floor} { set hold_floor $hold_start }
set swapped {}
set refused {}
for {set round 0} {$round < 20} {incr round} {
    set ends [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 200 \
        -endpoint_path_count 1]
    if {![llength $ends]} break
    # A swap retimes the design and leaves the path objects stale, so each endpoint's path is found again.
    set pins [lmap end $ends { get_full_name [get_property $end endpoint] }]
    set count 0
    foreach pin $pins {
        set path [path_to $pin]
        if {[end_slack $path] >= $setup_margin} continue
        foreach inst [candidates $path] {
            set name [$inst getName]
            if {[dict exists $swapped $name] || [dict exists $refused $name]} continue
            set master [$inst getMaster]
            regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [$master getName] -> base flavour
            $inst swapMaster [[ord::get_db] findMaster $base$fastest]
            if {[worst_hold] < $hold_floor} {
                $inst swapMaster $master
                dict set refused $name [$master getName]
                continue
            }
            dict set swapped $name [$master getName]
            incr count
            set path [path_to $pin]
            if {[end_slack $path] >= $setup_margin} break
        }
    }
    puts "swap: round $round, [llength $ends] endpoints under $setup_margin ps, $count cells swapped"
    if {$count == 0} break
}

set listing [open $build/reports/5_3_swap.txt w]
dict for {name master} $swapped { puts $listing "swapped $name $master" }
dict for {name master} $refused { puts $listing "kept $name $master (hold)" }
close $listing
puts "swap: [dict size $swapped] cells on the fastest flavour, [dict size $refused] kept for hold"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set hold [worst_hold]
if {$hold < $hold_floor} { error [format "swap: hold %.1f ps after the swap" $hold] }

save_stage swap
report_stage swap
