# Local routing of the nets that an ECO touches

# Each cell's master, place and signal nets by pin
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

# Every net with a pin on an added, removed, moved or resized cell is touched, and every net whose pins changed.
# The other nets of a reconnected cell keep their wires, since their pins neither moved nor changed net.
proc touched_nets {cells_before cells_after} {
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
    return $touched
}

# Old wires on M1 and M2 across an added or moved cell
# Such a wire crosses the new cell's pins, and the router, left to clear it, stopped at 618 shorts with 4,300 hold
# buffers in the slice. Those nets are routed again too.
proc nets_over_cells {block cells_before cells_after touched} {
    set bin [expr {2 * [[$block getTech] getDbUnitsPerMicron]}]
    set boxes {}
    dict for {name cell} $cells_after {
        if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 0 2] eq [lrange $cell 0 2]} continue
        set box [[$block findInst $name] getBBox]
        for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
            for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
                dict lappend boxes $x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
        set over 0
        $iterator begin [$net getWire]
        while {!$over && [$iterator getNextPath $path]} {
            while {!$over && [$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set layer [[[$shape getTechVia] getBottomLayer] getName]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                if {$layer ni {M1 M2}} continue
                lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
                for {set x [expr {$x0 / $bin}]} {!$over && $x <= $x1 / $bin} {incr x} {
                    for {set y [expr {$y0 / $bin}]} {!$over && $y <= $y1 / $bin} {incr y} {
                        if {![dict exists $boxes $x,$y]} continue
                        foreach box [dict get $boxes $x,$y] {
                            lassign $box cell_x0 cell_y0 cell_x1 cell_y1
                            if {$x0 < $cell_x1 && $cell_x0 < $x1 && $y0 < $cell_y1 && $cell_y0 < $y1} { set over 1 }
                        }
                    }
                }
            }
        }
        if {$over} { dict set touched [$net getName] over_new_cell }
    }
    return $touched
}

# Only the touched nets lose their wires, and the list of them goes to the stage's reports. The detailed router
# keeps every other wire as it finds it, and moves a neighbour only to clear a marker next to the new wires.
proc route_touched_nets {block touched} {
    set reasons {}
    set destroyed 0
    set rerouted [open $::build/reports/5_2_eco_rerouted.txt w]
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

    # The incremental router reports congestion where the ECO cells sit over full edges; the detailed router
    # clears it locally.
    global_route -end_incremental -allow_congestion -congestion_report_file $::build/reports/5_2_eco_congestion.rpt

    # The router reads every shape of a clock trunk back under the trunk's double spacing, though it wrote some of
    # their vias and segments without the rule, and then moves trunks far from the edits to clear spacing markers
    # that are not there. The untouched nets lose their non-default rule while it runs, and get it back.
    set rules {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [dict exists $touched [$net getName]]} continue
        dict set rules [$net getName] $rule
        $net setNonDefaultRule NULL
    }
    puts "eco: [dict size $rules] nets routed without their non-default rule"

    # The router can stop with DRT-1231 (a pin without access point) on an untouched net whose old wire it repairs
    # next to the new ones. That net loses its wire too, and the router starts again. After a third stop, or if
    # markers remain, every signal net is routed again as a full route would.
    foreach attempt {1 2 3} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $::build/reports/5_2_eco_drc.rpt -drc_report_iter_step 1 -verbose 1
        } message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {![llength $pins]} { error $message }
        set rerouted [open $::build/reports/5_2_eco_rerouted.txt a]
        foreach {line pin} $pins {
            regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
            set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
            if {[$net getWire] eq "NULL"} { error $message }
            odb::dbWire_destroy [$net getWire]
            puts $rerouted "[$net getName] no_access_point"
            puts "eco: detailed route stopped at $pin, [$net getName] routed again"
        }
        close $rerouted
    }
    dict for {name rule} $rules { [$block findNet $name] setNonDefaultRule $rule }
    if {!$failed && [drt::detailed_route_num_drvs] == 0} return

    set rerouted [open $::build/reports/5_2_eco_rerouted.txt a]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        puts $rerouted "[$net getName] full_route"
    }
    close $rerouted
    puts "eco: local route failed, every signal net routed again"
    detailed_route -output_drc $::build/reports/5_2_eco_drc.rpt -verbose 1
}
