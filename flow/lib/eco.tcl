# Timing ECO on the routed database: repair at extracted parasitics, then an incremental route of what changed
source flow/lib/open.tcl
source flow/lib/checks.tcl
if {![info exists setup_repair_options]} { set setup_repair_options {} }
source flow/lib/extract.tcl
source flow/lib/eco_route.tcl
dict set stage_files eco 5_2_eco.odb
# A block's own hold margin at its clock pin applies here alone (read_constraints).
if {[info exists eco_block_hold_margin]} { set block_hold_margin $eco_block_hold_margin }
open_stage route
set block [ord::get_db_block]

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# Extraction writes every signal wire again without the router's patches, and the detailed router, started on such
# wires, left hundreds of thousands of markers or stopped (DRT-0206). Each routed wire is kept in a copy on the
# block and goes back onto its net once the extraction is read.
set routed_wires {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append $wire
    dict set routed_wires [$net getName] $copy
}
extract_corners $build/5_2_eco_before.spef
dict for {name wire} $routed_wires { $wire attach [$block findNet $name] }
report_stage eco_before

set cells_before [cell_connections $block]
# The routed estimates that the route stage repaired to differ from extraction by some ps, most of all on hold at
# the ports and behind clock gates, so the database is repaired again to the same margins.
set setup_margin 5
set hold_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 10}]
set clock_edits 0
set clock_cells {}
if {[file exists flow/$design/eco_clock.tcl]} { source flow/$design/eco_clock.tcl }

# The hold repair leaves endpoints whose net also feeds a setup-critical load, such as a port that both a hop register
# and a decoder read. Each such endpoint gets a buffer of its own, which the next repair can pad.
proc split_hold_loads {margin} {
    set split 0
    foreach corner {fast slow} {
        foreach end [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 1000 \
                -endpoint_path_count 1] {
            set pin [get_property $end endpoint]
            if {[get_property $pin is_port]} continue
            set net [get_nets -of_objects $pin]
            if {[llength [get_pins -of_objects $net -filter "direction == input"]] < 2} continue
            insert_buffer -net $net -load_pins [list $pin] -buffer_cell $::hold_split_buffer \
                -buffer_name hold_split_$split -net_name hold_split_net_$split
            incr split
        }
    }
    puts "eco: $split hold endpoints split from their nets' other loads"
}

set hold_split_buffer BUFx2_ASAP7_75t_[lindex $flavours 0]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps before the ECO" $setup_slack $hold_slack]

# Extraction drops the router's patches from the database, so a database that needs no repair is taken over as
# it was routed, and a repaired one is saved before it is extracted again.
if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin && !$clock_edits} {
    file copy -force $build/5_2_eco_before.spef $build/5_2_eco.spef
    file copy -force $build/[dict get $stage_files route] $build/[dict get $stage_files eco].part
    file rename -force $build/[dict get $stage_files eco].part $build/[dict get $stage_files eco]
    exit
}

remove_fillers
global_route -start_incremental

# The clock edits came before the incremental route began, which routes only the nets that it saw change or
# appear; their new nets are therefore made again, and each cell's input joined again to its net.
foreach name $clock_cells {
    set inst [[ord::get_db_block] findInst $name]
    set input [$inst findITerm A]
    set feed [$input getNet]
    $input disconnect
    $input connect $feed
    set net [[$inst findITerm Y] getNet]
    set net_name [$net getName]
    set iterms [$net getITerms]
    foreach iterm $iterms { $iterm disconnect }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    $net setSigType CLOCK
    foreach iterm $iterms { $iterm connect $net }
}

# Cells of the routed database stay where they are; only new and resized cells are legalised.
set routed_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $clock_cells} continue
    dict set routed_masters [$inst getName] [[$inst getMaster] getName]
    $inst setPlacementStatus LOCKED
}

# The repair pads no endpoint fed straight from an input port whose net also feeds a setup-critical decoder, even on
# a branch of its own (the ring inputs of the slice: hold -26.5 ps at FF with 133 ps of setup left at SS). Each
# such endpoint gets buffers of its own, one a round, while its setup at the slow corner keeps 25 ps over the margin.
# A path search frees the path ends of the one before, so the ends are read out before their setup is searched.
proc pad_port_holds {margin setup_margin buffer} {
    set padded 0
    for {set round 0} {$round < 8} {incr round} {
        set ends {}
        foreach end [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 2000 \
                -endpoint_path_count 1] {
            lappend ends [list [get_property $end startpoint] [get_property $end endpoint]]
        }
        set pins {}
        foreach end $ends {
            lassign $end start pin
            if {![get_property $start is_port] || [get_property $pin is_port]} continue
            # The path's slack property is in the libraries' unit, ps, as the margins are.
            set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
            if {$setup >= $setup_margin + 25} { lappend pins $pin }
        }
        if {![llength $pins]} break
        foreach pin $pins {
            insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell $buffer \
                -buffer_name port_hold_$padded -net_name port_hold_net_$padded
            incr padded
        }
    }
    puts "eco: $padded buffers on hold endpoints at input ports"
}

# The setup repair's rebuffering can stop on a net whose incremental global route misses a pin (RSZ-0074 on the
# slice), so it runs again without buffering after such a stop.
if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose {*}$setup_repair_options} message]} {
    puts "eco: the setup repair stopped ($message), and runs again without buffering"
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose -skip_buffering {*}$setup_repair_options
}
repair_timing -hold -hold_margin $hold_margin -verbose
split_hold_loads $hold_margin
repair_timing -hold -hold_margin $hold_margin -verbose
pad_port_holds $hold_margin $setup_margin $hold_split_buffer

set changed {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend changed $inst
    } elseif {[dict exists $routed_masters $name] && [dict get $routed_masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
dict for {name master} $routed_masters {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Local route
# The clock edits' cells are new, so their nets are routed again with the repairs'.
puts "eco: [llength $changed] new or resized cells"
set cells_after [cell_connections $block]
set touched [touched_nets $cells_before $cells_after]
route_touched_nets $block [nets_over_cells $block $cells_before $cells_after $touched]
set fillers {}
foreach flavour $flavours { lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour }
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

save_stage eco

extract_corners $build/5_2_eco.spef
report_stage eco
