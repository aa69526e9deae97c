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

# Each cell's master, place and signal nets by pin, before and after the edits (flow/lib/eco_route.tcl)
source flow/lib/eco_route.tcl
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
set touched [touched_nets $cells_before $cells_after]

# Routing
# Only the touched nets lose their wires. The detailed router keeps every other wire as it finds it, and moves a
# neighbour only to clear a marker next to the new wires (route_touched_nets, which the timing ECO uses too). No
# timing repair runs here: a repair on estimates would touch paths all over the frozen slice, and the new paths are
# timed at sign-off.
route_touched_nets $block $touched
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
