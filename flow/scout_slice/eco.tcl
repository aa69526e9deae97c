# pT-zero rule on the routed slice, mapped by hand onto the signed-off database
source flow/lib/open.tcl
source flow/lib/checks.tcl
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

set enable_master SDFHx1_ASAP7_75t_L
set scan_stitched 1
source flow/scout_slice/eco_logic.tcl

# Routing
# Every signal wire is routed again along the incremental global route, as in the flow's ECO stage. No timing
# repair runs here: a repair on estimates would touch paths all over the frozen slice, and the new paths are timed
# at sign-off.
detailed_placement
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach inst $frozen { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
check_placement -verbose

global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_2_eco_congestion.rpt
detailed_route -output_drc $build/reports/5_2_eco_drc.rpt -verbose 1
set fillers {}
foreach flavour $flavours { lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour }
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
save_stage eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage eco
