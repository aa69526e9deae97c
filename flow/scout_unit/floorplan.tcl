# scout_unit floorplan: slices in a row on the north side, index macros at the south centre, pins by edge

# Outline
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
    core_west core_south core_east core_north
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Slices
# West to east along the north edge of the core, with channels of slice_channel. Rows of slice_north_rows stay free
# above them for the link port buffers.
set slice_master [[ord::get_db] findMaster scout_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set slice_y [expr {$core_south + (floor(($core_north - $slice_height - $core_south) / $row_height) - $slice_north_rows) \
    * $row_height}]
set columns {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $slice_master} continue
    if {![regexp $slice_instance [$inst getName] -> slice]} { error "floorplan: no slice number in [$inst getName]" }
    set x [snap [expr {$slice_margin + $slice * ($slice_width + $slice_channel)}] 0.054 $core_west]
    place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0
    dict set columns $slice [list $x [expr {$x + $slice_width}]]
}

# Routing blockages over the slices
# The slice's abstract leaves gaps in its blockages, such as the strip along its south edge below the first row, where
# the top's M2 ran 30 nm from a slice wire and a revised slice routed into it. The top keeps off M1 to M5 over each
# slice, except at the M4 pins on the west edge and the M5 pins on the south and north edges.
set tech [ord::get_db_tech]
set pin_access [dbu 0.5]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $slice_master} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] west south east north
    foreach layer {M1 M2 M3} { odb::dbObstruction_create $block [$tech findLayer $layer] $west $south $east $north }
    odb::dbObstruction_create $block [$tech findLayer M4] [expr {$west + $pin_access}] $south $east $north
    odb::dbObstruction_create $block [$tech findLayer M5] $west [expr {$south + $pin_access}] $east \
        [expr {$north - $pin_access}]
}

# Index macros
# At the south centre on the core's south edge, index_channel apart. Macro 0 is mirrored (MY) so that its pins
# face east, across the index logic between them, to the pins of macro 1 (R0).
set index_master [[ord::get_db] findMaster $index_macro]
set index_width [microns [$index_master getWidth]]
set centre [expr {($core_west + $core_east) / 2}]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $index_master} continue
    if {![regexp $index_macro_place [$inst getName] -> bank]} { error "floorplan: no bank in [$inst getName]" }
    if {$bank == 0} {
        set x [snap [expr {$centre - $index_channel / 2 - $index_width}] 0.054 $core_west]
        place_macro -macro_name [$inst getName] -location [list $x $core_south] -orientation MY
    } else {
        set x [snap [expr {$centre + $index_channel / 2}] 0.054 $core_west]
        place_macro -macro_name [$inst getName] -location [list $x $core_south] -orientation R0
    }
}

# Trigger data on the south edge and links on the north edge, each pin in line with the slice pin that it feeds or
# is fed by, so that the routes run straight along the slice's column; the slices block the tracks beside them.
proc place_pin_in_line {pin iterm edge layer} {
    set die [[ord::get_db_block] getDieArea]
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
}
foreach slice [lsort -integer [dict keys $columns]] {
    set inst [$block findInst u_slice$slice]
    foreach {top_pin slice_pin} [list trig${slice}_valid in_valid trig${slice}_last in_last] {
        place_pin_in_line $top_pin [$inst findITerm $slice_pin] south $pin_layer_vertical
    }
    for {set bit 0} {$bit < 256} {incr bit} {
        place_pin_in_line "trig${slice}_data\[$bit\]" [$inst findITerm "in_data\[$bit\]"] south $pin_layer_vertical
    }
    foreach name {valid last credit} {
        place_pin_in_line link${slice}_$name [$inst findITerm link_$name] north $pin_layer_vertical
    }
    for {set bit 0} {$bit < 128} {incr bit} {
        place_pin_in_line "link${slice}_data\[$bit\]" [$inst findITerm "link_data\[$bit\]"] north $pin_layer_vertical
    }
}

# The start marks under the channel between slices 1 and 2, and the index link above it
set middle [list [lindex [dict get $columns 1] 1] [lindex [dict get $columns 2] 0]]
place_pins_along {trig_bx_start trig_orbit_start} south $middle $pin_layer_vertical
place_pins_along [concat idx_valid idx_last idx_credit [bus_bits idx_data 32]] north $middle $pin_layer_vertical

# Link port buffers
# buffer_ports leaves out ports that meet a block's pin, so each link port gets its buffer here, in the rows between
# its slice and the north edge.
set link_buffer_y [expr {$slice_y + $slice_height + $macro_halo + 2 * $row_height}]
set link_buffers 0
foreach bterm [$block getBTerms] {
    if {![regexp {^link\d+_} [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_[lindex $flavours 0] \
        -location [list $x $link_buffer_y] -buffer_name link_buffer_$link_buffers -net_name link_buffered_$link_buffers
    incr link_buffers
}
puts "floorplan: $link_buffers link port buffers"

# West edge: the ring's host port at the south end, clocks and resets in the middle, scan level with the slices
set host [concat ring_clk ring_rst_n ring_cmd_valid ring_cmd_write [bus_bits ring_cmd_addr 8] \
    [bus_bits ring_cmd_wdata 32] ring_cmd_ready ring_rsp_valid ring_rsp_error [bus_bits ring_rsp_rdata 32]]
place_pins_along $host west [list [expr {$core_south + 10.0}] [expr {$core_south + 90.0}]] $pin_layer_horizontal
place_pins_along {core_clk core_rst_n} west [list 120.0 124.0] $pin_layer_horizontal
place_pins_along [concat scan_en [bus_bits scan_in 18] [bus_bits scan_out 18]] west \
    [list [expr {$slice_y + 10.0}] [expr {$slice_y + 50.0}]] $pin_layer_horizontal
