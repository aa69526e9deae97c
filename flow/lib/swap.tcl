# Flavour swap on the routed database: cells on the paths still short of setup after the timing ECO take the fastest
# flavour of the same cell. The flavours share their layout but for the implant, so no wire moves.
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
set fastest [lindex $flavours end]
set swapped {}
for {set round 0} {$round < 20} {incr round} {
    set ends [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 200 \
        -endpoint_path_count 1]
    if {![llength $ends]} break
    set count 0
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> base flavour] || $flavour eq $fastest} continue
            if {[[$inst getMaster] isSequential] || [string match ICG* $master]} continue
            set faster [[ord::get_db] findMaster $base$fastest]
            if {$faster eq "NULL"} continue
            $inst swapMaster $faster
            dict set swapped [$inst getName] $master
            incr count
        }
    }
    puts "swap: round $round, [llength $ends] endpoints under $setup_margin ps, $count cells swapped"
    if {$count == 0} break
}
puts "swap: [dict size $swapped] cells on the fastest flavour"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The swap makes paths faster, so hold must still hold at the fast corner.
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold < 0} { error [format "swap: hold %.1f ps after the swap" $hold] }

save_stage swap
report_stage swap
