# pT-zero rule on the routed slice, mapped by hand onto the signed-off database
source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/extract.tcl
set base_database build/scout_slice/6_final.odb
dict set stage_files eco 5_2_eco.odb

read_libraries
read_db $base_database
read_constraints
set_dont_use $dont_use
set block [ord::get_db_block]
set ::clock_tree_built 1

# Cells of the signed-off database keep their places; only the new ones are legalised.
remove_fillers
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -start_incremental
set frozen {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    lappend frozen $inst
    $inst setPlacementStatus LOCKED
}

# Each cell's master, place and signal nets by pin, before and after the edits
proc cell_connections {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    }
    return $cells
}

proc net_pins {cells} {
    set nets {}
    dict for {name cell} $cells {
        foreach {pin net} [lindex $cell 3] { dict lappend nets $net $name/$pin }
    }
    return $nets
}
set cells_before [cell_connections $block]

set enable_master SDFHx1_ASAP7_75t_L
set scan_stitched 1
source flow/scout_slice/eco_logic.tcl

# Nets that the edits touch
# Every net with a pin on an added, removed, moved or resized cell is routed again, and every net whose pins
# changed. The other nets of a reconnected cell keep their wires, since their pins neither moved nor changed net.
detailed_placement
foreach inst $frozen { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
check_placement -verbose
set cells_after [cell_connections $block]
set touched {}
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
        set reason added_cell
    } elseif {[lrange [dict get $cells_before $name] 0 2] ne [lrange $cell 0 2]} {
        set reason moved_or_resized_cell
    } else {
        continue
    }
    foreach {pin net} [lindex $cell 3] { if {![dict exists $touched $net]} { dict set touched $net $reason } }
}
dict for {name cell} $cells_before {
    if {[dict exists $cells_after $name]} continue
    foreach {pin net} [lindex $cell 3] { if {![dict exists $touched $net]} { dict set touched $net removed_cell } }
}
set pins_before [net_pins $cells_before]
set pins_after [net_pins $cells_after]
foreach net [lsort -unique [concat [dict keys $pins_before] [dict keys $pins_after]]] {
    if {[dict exists $touched $net]} continue
    set before [expr {[dict exists $pins_before $net] ? [lsort [dict get $pins_before $net]] : {}}]
    set after [expr {[dict exists $pins_after $net] ? [lsort [dict get $pins_after $net]] : {}}]
    if {$before ne $after} { dict set touched $net changed_pins }
}

# Routing
# Only the touched nets lose their wires. The detailed router keeps every other wire as it finds it, and moves a
# neighbour only to clear a marker next to the new wires. No timing repair runs here: a repair on estimates would
# touch paths all over the frozen slice, and the new paths are timed at sign-off.
set rerouted [open $build/reports/5_2_eco_rerouted.txt w]
set reasons {}
set destroyed 0
dict for {name reason} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
    puts $rerouted "$name $reason"
    dict incr reasons $reason
}
close $rerouted
dict for {reason count} $reasons { puts "eco: $count nets to route for $reason" }
puts "eco: $destroyed wires destroyed"

global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_2_eco_congestion.rpt

# The router reads every shape of a clock trunk back under the trunk's double spacing, though it wrote some of their
# vias and segments without the rule, and finds 127 spacing markers at the trunks of the signed-off slice alone.
# Clearing them moved trunks far from the edits, so the untouched nets lose their non-default rule while the
# router runs, and get it back.
set rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [dict exists $touched [$net getName]]} continue
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
}
puts "eco: [dict size $rules] nets routed without their non-default rule"
detailed_route -output_drc $build/reports/5_2_eco_drc.rpt -drc_report_iter_step 1 -verbose 1
dict for {name rule} $rules { [$block findNet $name] setNonDefaultRule $rule }
set fillers {}
foreach flavour $flavours { lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour }
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
save_stage eco

# Timing on the flow's extraction, read back into both corners: extract_parasitics alone left every driver of this
# session unannotated, so the report timed bare pins.
extract_corners $build/5_2_eco.spef
report_stage eco
