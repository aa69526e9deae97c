# scout_slice floorplan: buffer macros in the northern half, pins by edge, the top's M6 band

# Outline
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site
source $platform_dir/openRoad/make_tracks.tcl
set core [[ord::get_db_block] getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
    core_west core_south core_east core_north

# Buffer macros
# Each lane owns a slot of a quarter of the width. Its bank 0 macro is mirrored (MY) so that its pins face east,
# across the lane's channel, to the pins of bank 1 (R0). The pairs sit on the last row boundary below the north
# edge of the core.
set macro_master [[ord::get_db] findMaster $buffer_macro]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set slot_width [expr {($core_east - $core_west) / $lane_count}]
set pair_width [expr {2 * $macro_width + $lane_channel}]
set row_height [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set macro_y [expr {$core_south + floor(($core_north - $macro_height - $core_south) / $row_height) * $row_height}]
set gaps {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $buffer_macro} continue
    if {![regexp $buffer_macro_lane [$inst getName] -> lane] || ![regexp $buffer_macro_bank [$inst getName] -> bank]} {
        error "floorplan: no lane and bank in the name of [$inst getName]"
    }
    set pair_x [snap [expr {$core_west + $lane * $slot_width + ($slot_width - $pair_width) / 2}] 0.054 $core_west]
    if {$bank == 0} {
        place_macro -macro_name [$inst getName] -location [list $pair_x $macro_y] -orientation MY
    } else {
        place_macro -macro_name [$inst getName] -location [list [expr {$pair_x + $macro_width + $lane_channel}] $macro_y] \
            -orientation R0
    }
    dict set gaps $lane [list $pair_x [expr {$pair_x + $pair_width}]]
}

# North edge spans between the pairs, where the link register and CRC sit
set north_spans {}
set from $core_west
foreach lane [lsort -integer [dict keys $gaps]] {
    lassign [dict get $gaps $lane] west east
    lappend north_spans $from $west
    set from $east
}
lappend north_spans $from $core_east

# Input bus on the south edge: framing and crossing numbers at the west end, then the slots in bit order
set south_control [concat in_valid in_last in_start [bus_bits in_bx 12] [bus_bits in_orbit 32]]
set control_end [expr {$core_west + 12.0}]
place_pins_along $south_control south [list $core_west $control_end] $pin_layer_vertical
place_pins_along [bus_bits in_data 256] south [list $control_end $core_east] $pin_layer_vertical

# Link on the north edge
place_pins_along [concat link_valid link_last link_credit [bus_bits link_data 128]] north $north_spans $pin_layer_vertical

# West edge: word count at the south end, the ring frames level with the top's band, then clock, reset and scan
set reserved_top [expr {$reserved_bottom + $reserved_fraction * $die_height}]
set frame {}
foreach side {in out} {
    lappend frame ring_${side}_valid ring_${side}_write {*}[bus_bits ring_${side}_node 3] {*}[bus_bits ring_${side}_reg 5]
    lappend frame {*}[bus_bits ring_${side}_data 32] ring_${side}_done ring_${side}_error
}
place_pins_along [concat wc_valid wc_parity [bus_bits wc_count 5] [bus_bits wc_flags 3]] west \
    [list $core_south [expr {$reserved_bottom - 1.0}]] $pin_layer_horizontal
place_pins_along $frame west [list $reserved_bottom $reserved_top] $pin_layer_horizontal
place_pins_along [concat [bus_bits scan_in 4] scan_en core_clk core_rst_n [bus_bits scan_out 4]] west \
    [list [expr {$reserved_top + 1.0}] [expr {$reserved_top + 8.0}]] $pin_layer_horizontal

# Routing blockage that keeps the band of M6 free for the top's buses to the far slices
set reserved [[ord::get_db_tech] findLayer $reserved_layer]
odb::dbObstruction_create [ord::get_db_block] $reserved 0 [dbu $reserved_bottom] [dbu $die_width] [dbu $reserved_top]
