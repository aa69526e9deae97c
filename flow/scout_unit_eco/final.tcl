# scout_unit of the ECO revision: the top's final layout on the revised slice's abstract, with the nets at the
# slices routed again against it
source flow/lib/platform.tcl
source flow/scout_unit/setup.tcl

read_lef $tech_lef
foreach lef [cell_lefs $flavours] { read_lef $lef }
foreach macro $macros { read_lef [macro_lef $macro] }
read_lef build/scout_slice_eco/views/scout_slice_eco.lef
read_def build/scout_unit/6_final.def
set block [ord::get_db_block]

# Nets at the slices
# The revised slice was routed again inside, so its abstract blocks other tracks near its edges. Every top net that
# meets a slice pin or crosses a slice's outline loses its wires and is routed again; cells stay where they are.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend slices [$inst getBBox] }
}
proc crosses {net boxes} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set bounds [$wire getBBox]
    if {$bounds eq "NULL"} { return 0 }
    foreach box $boxes {
        if {[$bounds xMax] >= [$box xMin] && [$bounds xMin] <= [$box xMax] && [$bounds yMax] >= [$box yMin] \
                && [$bounds yMin] <= [$box yMax]} { return 1 }
    }
    return 0
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {![crosses $net $slices]} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts "eco: $rerouted nets at the slices routed again"

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -allow_congestion -congestion_report_file build/scout_unit_eco/reports/congestion.rpt
detailed_route -output_drc build/scout_unit_eco/reports/route_drc.rpt -verbose 1

write_def build/scout_unit_eco/6_final.def
set path build/scout_unit_eco/6_final.odb
write_db $path.part
file rename -force $path.part $path
