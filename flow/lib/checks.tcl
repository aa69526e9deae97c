# Checks that stop a stage: constraints that match nothing, unconstrained paths, macros and supplies

proc read_checked_constraints {} {
    utl::teeStringBegin
    set failed [catch read_constraints message]
    set text [utl::teeStringEnd]
    if {$failed} { error $message }
    set misses [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|no valid objects|not allowed)} $text]
    if {$misses > 0} { error "constraints: $misses commands name nothing or the wrong kind of object" }
}

proc check_constraints {} {
    utl::teeStringBegin
    set failed [catch {check_setup -verbose} message]
    set text [utl::teeStringEnd]
    if {$failed} { error $message }
    set problems [regexp -all -line {^Warning: There (are|is) \d+} $text]
    if {$problems > 0} { error "constraints: check_setup found $problems kinds of problem" }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} { error "macros: $name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macros: $name is off the manufacturing grid" }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                error "macros: $name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc check_supplies {} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr unconnected
                if {$unconnected <= 10} { puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
            }
        }
    }
    if {$unconnected > 0} { error "supplies: $unconnected supply pins are unconnected" }
    # A block is fed at its supply pins; the top has none and is fed at its bumps.
    utl::teeStringBegin
    set failed [catch {
        foreach net {VDD VSS} {
            set port [[ord::get_db_block] findBTerm $net]
            if {$port ne "NULL" && [llength [$port getBPins]] > 0} {
                check_power_grid -net $net
            } else {
                check_power_grid -net $net -dont_require_terminals
            }
        }
    } message]
    set text [utl::teeStringEnd]
    if {$failed} { error $message }
    set misses [regexp -all -line {^\[WARNING PSM-00(38|39)\]} $text]
    if {$misses > 0} { error "supplies: $misses shapes or instances do not reach the grid" }
}
