# Scan insertion by database edits: flop replacement before placement, stitching by location after it

# Each DFFHQN becomes an SDFHx1 of the same flavour, with the scan enable on SE and SI left for the stitching.
proc replace_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^DFFHQNx\d+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
            lappend flops $inst $flavour
        }
    }
    foreach {inst flavour} $flops {
        set name [$inst getName]
        set nets {}
        foreach term {D CLK QN} { lappend nets $term [[$inst findITerm $term] getNet] }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
        foreach {term net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $term] connect $net }
        }
        [$flop findITerm SE] connect $enable_net
    }
    puts "scan: [expr {[llength $flops] / 2}] flops replaced by SDFHx1"
}

# A synchroniser's first stage samples another clock's register or an asynchronous input.
proc is_first_stage {cell clock async_inputs} {
    set d_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    foreach start [get_fanin -to $d_pin -startpoints_only -flat] {
        if {[get_property $start is_port]} {
            if {[get_full_name $start] in $async_inputs} { return 1 }
        } else {
            foreach launch_clock [get_property $start clocks] {
                if {[get_name $launch_clock] ne $clock} { return 1 }
            }
        }
    }
    return 0
}

proc net_of_output {inst term} {
    set iterm [$inst findITerm $term]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$term"]
        $iterm connect $net
    }
    return $net
}

# Flops of each clock domain are split into bands of equal count from south to north, one chain a band. A chain
# runs east along the lower half of its band and back west along the upper half, so that both of its ends lie at
# the west edge with the scan ports.
proc stitch_scan_chains {chains async_inputs} {
    set block [ord::get_db_block]
    foreach {clock indices} $chains {
        set members {}
        set first {}
        foreach cell [all_registers -clock $clock -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {![string match SDFH* [[$inst getMaster] getName]]} continue
            lappend members [list $inst {*}[inst_centre $inst]]
            if {[is_first_stage $cell $clock $async_inputs]} { dict set first [$inst getName] 1 }
        }
        set members [lsort -integer -index 2 $members]
        set count [llength $indices]
        set total [llength $members]
        for {set band 0} {$band < $count} {incr band} {
            set part [lrange $members [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
            set half [expr {[llength $part] / 2}]
            set out [lsort -integer -index 1 [lrange $part 0 [expr {$half - 1}]]]
            set back [lsort -integer -decreasing -index 1 [lrange $part $half end]]
            set order {}
            foreach member [concat $out $back] { lappend order [lindex $member 0] }

            # A chain must not end on a synchroniser's first stage.
            for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
                if {![dict exists $first [[lindex $order $last] getName]]} break
            }
            set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] \
                [list [lindex $order $last]]]

            set index [lindex $indices $band]
            set source [[$block findBTerm "scan_in\[$index\]"] getNet]
            foreach flop $order {
                [$flop findITerm SI] connect $source
                set source [net_of_output $flop QN]
            }
            connect_scan_output [$block findBTerm "scan_out\[$index\]"] $source
            buffer_scan_input [$block findBTerm "scan_in\[$index\]"]
            puts "scan: chain $index on $clock, [llength $order] flops"
        }
    }
}

# A hardened block's chains end on its scan_out pins. Chain K of block N takes the top's port N * count + K.
proc connect_block_chains {pattern count} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![regexp "^$pattern\$" [$inst getName] -> number]} continue
        for {set chain 0} {$chain < $count} {incr chain} {
            set iterm [$inst findITerm "scan_out\[$chain\]"]
            set net [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
            $iterm connect $net
            set index [expr {$number * $count + $chain}]
            connect_scan_output [$block findBTerm "scan_out\[$index\]"] $net
            puts "scan: chain $index from [$inst getName]/scan_out\[$chain\]"
        }
    }
}

# A buffer beside a port, as buffer_ports gives every other port, so that no scan port is driven from afar
proc port_buffer {port} {
    set block [ord::get_db_block]
    set flavour [lindex $::flavours 0]
    regsub -all {\W} [$port getName] _ name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour] "scan_port_$name"]
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc buffer_scan_input {port} {
    set net [$port getNet]
    set buffer [port_buffer $port]
    set buffered [odb::dbNet_create [ord::get_db_block] "[$buffer getName]_out"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
}

# Drivers whose outputs reach nothing any more, and what fed only them
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs { remove_dead_drivers $input }
    }
}

# The RTL ties each scan output low. The chain's last flop takes over the input of the port's buffer, or a new one.
proc connect_scan_output {port net} {
    set port_net [$port getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
        set old $port_net
        set driver [port_buffer $port]
        $port disconnect
        set port_net [odb::dbNet_create [ord::get_db_block] "[$driver getName]_out"]
        $port connect $port_net
        [$driver findITerm Y] connect $port_net
        set sink [$driver findITerm A]
    } else {
        set sink [$driver findITerm A]
        set old [$sink getNet]
        $sink disconnect
    }
    $sink connect $net
    remove_dead_drivers $old
}
