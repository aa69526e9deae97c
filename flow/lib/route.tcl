# Routing stage: global routing, repair at its parasitics, detailed routing and fill
source flow/lib/open.tcl
source flow/lib/checks.tcl
if {![info exists setup_repair_options]} { set setup_repair_options {} }
open_stage cts

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# Repairs at the routed estimates, then a fresh global route: the incremental one stops on an edge count that
# wraps below zero (GRT-0228).
repair_design
repair_timing -setup -repair_tns 100 -verbose {*}$setup_repair_options
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
global_route -congestion_report_file $build/reports/5_1_congestion_repaired.rpt -verbose
global_connect
estimate_parasitics -global_routing
check_constraints
report_stage groute

detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
# Fillers of every flavour, since a gap takes the implant of its neighbours
set fillers {}
foreach flavour $flavours { lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour }
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
save_stage route
