# Layout procedures shared by both levels

proc dbu {microns} { return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}] }
proc microns {dbu} { return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}] }
proc snap {value step {origin 0.0}} { return [expr {$origin + round(($value - $origin) / $step) * $step}] }

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Pins spread evenly in list order over spans {from to ...} of one edge, west to east or south to north.
proc place_pins_along {pins edge spans layer} {
    set length 0.0
    foreach {from to} $spans { set length [expr {$length + $to - $from}] }
    set step [expr {$length / [llength $pins]}]
    set die [[ord::get_db_block] getDieArea]
    set index 0
    foreach pin $pins {
        set offset [expr {($index + 0.5) * $step}]
        foreach {from to} $spans {
            if {$offset <= $to - $from} break
            set offset [expr {$offset - ($to - $from)}]
        }
        set position [expr {$from + $offset}]
        switch $edge {
            south { set location [list $position [microns [$die yMin]]] ; set size {0.024 0.192} }
            north { set location [list $position [microns [$die yMax]]] ; set size {0.024 0.192} }
            west { set location [list [microns [$die xMin]] $position] ; set size {0.192 0.024} }
            east { set location [list [microns [$die xMax]] $position] ; set size {0.192 0.024} }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Taps from the kit's command, then one at the west end of every row that it left bare (rows under 14 um).
proc place_taps {master distance halo} {
    tapcell -distance $distance -tapcell_master $master -endcap_master $master -halo_width_x $halo -halo_width_y $halo
    set block [ord::get_db_block]
    set taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        lappend taps [list [$box yMin] [$box xMin] [$box xMax]]
    }
    set added 0
    set tap_master [[ord::get_db] findMaster $master]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set covered 0
        foreach tap $taps {
            lassign $tap y x0 x1
            if {$y == [$box yMin] && $x0 >= [$box xMin] && $x1 <= [$box xMax]} { set covered 1 ; break }
        }
        if {$covered} continue
        set tap [odb::dbInst_create $block $tap_master "TAP_row_$added"]
        $tap setOrient [$row getOrient]
        $tap setLocation [$box xMin] [$box yMin]
        $tap setPlacementStatus LOCKED
        lappend taps [list [$box yMin] [$box xMin] [expr {[$box xMin] + [$tap_master getWidth]}]]
        incr added
    }
    puts "taps: $added placed in rows that tapcell left bare"
}

# Cells, taps and macros over the core, in percent
proc utilisation {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

# Hard placement blockages over every macro and its halo, which global placement honours too
proc block_macro_halos {halo} {
    set block [ord::get_db_block]
    set margin [dbu $halo]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }
}
