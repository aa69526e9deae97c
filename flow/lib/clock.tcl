# Clock procedures: arrivals by corner, and macros' clock pins hung early on a built tree

# Rise arrival (ps) of a pin at one corner, the earliest for side min and the latest for side max
proc pin_arrival {pin side corner} {
    # Arrivals are only there once the timer has run.
    sta::worst_slack_cmd max
    set found ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) } [$path tag] -> path_corner] || $path_corner ne $corner} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {$found eq "" || ($side eq "min" && $time < $found) || ($side eq "max" && $time > $found)} {
                set found $time
            }
        }
        $paths finish
    }
    return $found
}

# The earliest fast-corner clock arrival at the registers that launch into a macro's inputs; other macros and
# blocks, which hang on the tree themselves, are left out.
proc launch_arrival {inst} {
    set cell [get_cells [$inst getName]]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set earliest ""
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_port] || ![get_property $start is_register_clock]} continue
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $start]] getMaster] isBlock]} continue
        set time [pin_arrival $start min fast]
        if {$time ne "" && ($earliest eq "" || $time < $earliest)} { set earliest $time }
    }
    return $earliest
}

# The clock gate that drives an instance's clock pin alone, or "" where the pin is on the tree itself
proc pin_gate {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set gate [$other getInst]
        if {[string match ICG* [[$gate getMaster] getName]] && [llength [$net getITerms]] == 2} { return $gate }
    }
    return ""
}

# The clock pins named for each master leave the tree while it is built, so that it balances the registers alone. A
# pin behind a clock gate of its own stays on the gate, and the gate's clock pin leaves the tree instead.
proc detach_clock_pins {clock_pins} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $clock_pins $master]} continue
        foreach pin [dict get $clock_pins $master] {
            set iterm [$inst findITerm $pin]
            set gate [pin_gate $iterm]
            if {$gate ne ""} { set iterm [$gate findITerm CLK] }
            lappend detached $iterm
            $iterm disconnect
        }
    }
    return $detached
}

# A macro's clock gate goes just outside the macro's halo at the edge nearest the pin that it drives.
proc place_beside_pin {cell pin} {
    set macro [[$pin getInst] getBBox]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    set halo [dbu $::macro_halo]
    set gaps [list [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}] [expr {$y - [$macro yMin]}] \
        [expr {[$macro yMax] - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set location [list [expr {[$macro xMin] - $halo - $width}] [expr {$y - $height / 2}]] }
        1 { set location [list [expr {[$macro xMax] + $halo}] [expr {$y - $height / 2}]] }
        2 { set location [list [expr {$x - $width / 2}] [expr {[$macro yMin] - $halo - $height}]] }
        3 { set location [list [expr {$x - $width / 2}] [expr {[$macro yMax] + $halo}]] }
    }
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
}

# The smallest margin of the instances' leads over the leads wanted for their masters
proc smallest_margin {insts leads} {
    set smallest ""
    foreach inst $insts {
        set launch [launch_arrival $inst]
        set wanted [dict get $leads [[$inst getMaster] getName]]
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"] {
            set margin [expr {$launch - [pin_arrival $pin max fast] - $wanted}]
            if {$smallest eq "" || $margin < $smallest} { set smallest $margin }
        }
    }
    return $smallest
}

# A hardened block's insertion delay at the fast corner: the latest clock tree path of its timing model
proc insertion_delay {liberty} {
    set text [read [set file [open $liberty]]]
    close $file
    if {![regexp {timing_type : max_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} $text -> delay]} {
        error "clock: no max_clock_tree_path in $liberty"
    }
    return $delay
}

proc macro_lead {launch pin} {
    estimate_parasitics -placement
    return [expr {$launch - [pin_arrival $pin max fast]}]
}

# Each macro's clock pins get a buffer of their own beside them, or, behind a clock gate of their own, the gate goes
# beside them and takes the buffer's place. The wrapper's ICGx1 gives 384 ps of slew at SS on a macro clock pin, so
# such a gate becomes macro_clock_gate, which drives it at least as fast as the buffer. The buffer's or gate's input
# goes to the latest net of the built tree that leaves the macro at least lead ps plus 10 ps to spare ahead of its
# launching registers (their earliest arrival against the macro's latest, at the fast corner), trying the nets of a
# level from the nearest. Where no tree net is early enough, it goes to a root buffer of the macros on the clock
# port's net, ahead of the tree, whose long net then gets repeaters. If that is still short, delay cells go in front
# of the whole register tree, one at a time, so that the registers' skew stays as built. A lead far beyond the
# target would break the hold of the macros' read data.
proc hang_macro_clocks {clock_pins clock_port leads buffer delay_cell} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $clock_port] getNet]
    set tree_roots [$root getITerms]
    set location [inst_centre [[lindex $tree_roots 0] getInst]]

    # Nets of this clock's tree with their latest fast-corner arrival and the places of their sinks
    set taps {}
    foreach inst [$block getInsts] {
        if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} continue
        set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
        if {$clock_port ni [lmap clock [get_property $output clocks] { get_name $clock }]} continue
        set time [pin_arrival $output max fast]
        if {$time eq ""} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set points {}
            foreach sink [[$iterm getNet] getITerms] { lappend points {*}[inst_centre [$sink getInst]] }
            lappend taps [list [$iterm getNet] $time $points]
        }
    }

    set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "macro_clock_root"]
    $macro_root setLocation {*}$location
    $macro_root setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block "macro_clock"]
    $macro_net setSigType CLOCK
    [$macro_root findITerm A] connect $root
    [$macro_root findITerm Y] connect $macro_net

    # One hanging point for each macro's ungated pins and one for each gate
    set pins_of {}
    foreach iterm $clock_pins { dict lappend pins_of [[$iterm getInst] getName] $iterm }
    set on_root {}
    set hung {}
    set index 0
    dict for {name iterms} $pins_of {
        set inst [$block findInst $name]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set driver $inst
            set input [$driver findITerm CLK]
            set macro_pin ""
            foreach sink [[[$driver findITerm GCLK] getNet] getITerms] {
                if {[$sink isInputSignal]} { set macro_pin $sink }
            }
            set inst [$macro_pin getInst]
            $driver swapMaster [[ord::get_db] findMaster $::macro_clock_gate]
            place_beside_pin $driver $macro_pin
        } else {
            set macro_pin [lindex $iterms 0]
            set box [$macro_pin getBBox]
            set driver [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "macro_clock_buffer_$index"]
            $driver setLocation [$box xMin] [$box yMin]
            $driver setPlacementStatus PLACED
            set net [odb::dbNet_create $block "macro_clock_$index"]
            $net setSigType CLOCK
            [$driver findITerm Y] connect $net
            foreach iterm $iterms { $iterm connect $net }
            set input [$driver findITerm A]
            incr index
        }
        set box [$macro_pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]

        set launch [launch_arrival $inst]
        set lead [dict get $leads [[$inst getMaster] getName]]
        set pin_name [[$macro_pin getMTerm] getName]
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $pin_name"]
        set ranked {}
        foreach tap $taps {
            lassign $tap tap_net time points
            if {$time > $launch - $lead - 10} continue
            set distance ""
            foreach {point_x point_y} $points {
                set gap [expr {abs($point_x - $x) + abs($point_y - $y)}]
                if {$distance eq "" || $gap < $distance} { set distance $gap }
            }
            lappend ranked [list $tap_net [expr {round($time / 5.0)}] $distance $time]
        }
        set ranked [lsort -integer -increasing -index 2 $ranked]
        set ranked [lsort -integer -decreasing -index 1 $ranked]

        # A gate takes 19 to 37 ps at FF to its pin and its wire from the tap some more, so each trial measures the delay
        # from the tap to the pin, and later trials skip the nets that it leaves too late.
        set chosen ""
        set tried 0
        set to_pin 0.0
        if {[info exists ::macro_clock_tree_taps] && !$::macro_clock_tree_taps} { set ranked {} }
        foreach candidate $ranked {
            lassign $candidate tap_net bucket distance time
            if {$time > $launch - $lead - 10 - $to_pin} continue
            if {[incr tried] > 24} break
            $input connect $tap_net
            set offset [macro_lead $launch $pin]
            if {$offset >= $lead + 10} {
                set chosen $tap_net
                break
            }
            $input disconnect
            set delay [expr {$launch - $offset - $time}]
            if {$tried == 1 || $delay < $to_pin} { set to_pin $delay }
        }
        if {$chosen eq ""} {
            set chosen $macro_net
            $input connect $macro_net
            set offset [macro_lead $launch $pin]
            lappend on_root [list $inst $input $pin $lead]
        }
        puts [format "clock: %s/%s hung on %s through %s, %.1f ps ahead of its registers" [$inst getName] $pin_name \
            [$chosen getName] [[$input getInst] getName] $offset]
    }

    if {![llength $on_root]} {
        odb::dbInst_destroy $macro_root
        odb::dbNet_destroy $macro_net
        return
    }

    # The loads of the root buffer go in groups of at most macro_root_span um across, each with a root buffer of its
    # own in its middle on the clock port's net, whose wires then get repeaters. One root buffer for all of them, in
    # their middle, drove a star across the whole slice and left the far lanes 38 ps short of their lead at FF.
    set span [dbu [expr {[info exists ::macro_root_span] ? $::macro_root_span : 1e6}]]
    set loads [lmap iterm [$macro_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set loads [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [inst_centre [$iterm getInst]] 0] }]]
    set groups {}
    set group {}
    foreach load $loads {
        if {[llength $group] && [lindex $load 1] - [lindex $group 0 1] > $span} {
            lappend groups $group
            set group {}
        }
        lappend group $load
    }
    lappend groups $group
    set index 0
    foreach group $groups {
        set driver $macro_root
        if {$index > 0} {
            set driver [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "macro_clock_root_$index"]
            set net [odb::dbNet_create $block "macro_clock_root_net_$index"]
            $net setSigType CLOCK
            [$driver findITerm A] connect $root
            [$driver findITerm Y] connect $net
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $net
            }
        }
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign [inst_centre [[lindex $load 0] getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        $driver setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $driver setPlacementStatus PLACED
        incr index
    }
    puts "clock: [llength $groups] root buffers for the macros on the root"
    estimate_parasitics -placement
    repair_clock_nets
    estimate_parasitics -placement
    set root_macros [lsort -unique [lmap hanging $on_root { lindex $hanging 0 }]]
    set margin [smallest_margin $root_macros $leads]
    puts [format "clock: macros on the root buffer lead by %.1f ps over their targets" $margin]
    # The repairs after the hanging move these leads up by 15 to 20 ps, so the delay cells stop at the bare lead.
    for {set delays 0} {$margin < 0} {incr delays} {
        if {$delays == 16} { error "clock: sixteen delay cells leave the macros $margin ps short of their leads" }
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] "register_clock_delay_$delays"]
        $delay setLocation {*}$location
        $delay setPlacementStatus PLACED
        set net [odb::dbNet_create $block "register_clock_$delays"]
        $net setSigType CLOCK
        foreach iterm $tree_roots { $iterm connect $net }
        [$delay findITerm A] connect $root
        [$delay findITerm Y] connect $net
        set tree_roots [list [$delay findITerm A]]
        estimate_parasitics -placement
        set margin [smallest_margin $root_macros $leads]
        puts [format "clock: with %d delay cells ahead of the register tree the macros lead by %.1f ps over their targets" \
            [expr {$delays + 1}] $margin]
    }

    # Those that the shared delay left well ahead of their targets get delay cells of their own.
    set trims 0
    foreach hanging $on_root {
        lassign $hanging inst input pin lead
        set margin [expr {[macro_lead [launch_arrival $inst] $pin] - $lead}]
        while {$margin > 25 && $trims < 64} {
            set feed [$input getNet]
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] "macro_clock_delay_$trims"]
            $delay setLocation {*}[inst_centre [$input getInst]]
            $delay setPlacementStatus PLACED
            set net [odb::dbNet_create $block "macro_clock_delay_${trims}_out"]
            $net setSigType CLOCK
            $input disconnect
            [$delay findITerm A] connect $feed
            [$delay findITerm Y] connect $net
            $input connect $net
            incr trims
            set margin [expr {[macro_lead [launch_arrival $inst] $pin] - $lead}]
        }
        puts [format "clock: %s leads by %.1f ps over its target" [get_full_name $pin] $margin]
    }
}

# How far the clock pins of the macros named in leads lead their launching registers at the fast corner. The
# repairs after the hanging move a lead by a few ps, so only a pin more than 10 ps short stops the stage. A hardened
# block's lead is a balance, not a minimum, and is only reported.
proc report_clock_leads {clock_pins leads} {
    set short 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $leads $master]} continue
        set launch [launch_arrival $inst]
        foreach name [dict get $clock_pins $master] {
            set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $name"]
            set offset [expr {$launch - [pin_arrival $pin max fast]}]
            puts [format "clock: %s/%s leads its registers by %.1f ps at the fast corner, for %.1f wanted" \
                [$inst getName] $name $offset [dict get $leads $master]]
            if {$master ni $::black_boxes && $offset < [dict get $leads $master] - 10} { incr short }
        }
    }
    if {$short > 0} { error "clock: $short macro clock pins lead their registers by more than 10 ps less than wanted" }
}

proc sequential {master} {
    foreach pattern {*DFF* SDF* DHL* DLL*} { if {[string match $pattern $master]} { return 1 } }
    return 0
}

# A register is at a port when logic alone joins it to a port of the top or to a pin of a slice or macro; the sign-off
# counts the slices' and macros' pins as ports of this level too. The scan enable, held by case analysis in both
# modes, and the clocks and supplies are no such paths.
proc port_registers {} {
    set block [ord::get_db_block]
    set stack {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [$bterm getName] eq $::scan_enable} continue
        lappend stack [list $net [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni [concat $::black_boxes $::macros]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
            if {[$iterm isOutputSignal]} { lappend stack [list $net forward] }
            if {[$iterm isInputSignal]} { lappend stack [list $net backward] }
        }
    }
    set names {}
    set seen {}
    while {[llength $stack]} {
        lassign [lindex $stack end] net direction
        set stack [lreplace $stack end end]
        if {[dict exists $seen [$net getName],$direction]} continue
        dict set seen [$net getName],$direction 1
        foreach iterm [$net getITerms] {
            if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock] || [string match ICG* $master]} continue
            if {[sequential $master]} {
                dict set names [$inst getName] 1
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next getSigType] in {CLOCK POWER GROUND}} continue
                if {$direction eq "forward" && [$other isOutputSignal]} { lappend stack [list $next forward] }
                if {$direction eq "backward" && [$other isInputSignal]} { lappend stack [list $next backward] }
            }
        }
    }
    return $names
}
