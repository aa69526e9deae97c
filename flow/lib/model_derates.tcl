# The late and early Liberty models of one corner, with the block's derates in their setup and hold times

# Worst path of each port, by check and transition: at an input its required time less its delay from the pin
# (setup) or the other way round (hold), so that the port's own arrival drops out; at an output its arrival
proc port_times {} {
    set times {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach {side check} {max setup min hold} {
            foreach edge {rise fall} {
                set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -sort_by_slack]
                if {![llength $ends]} continue
                set end [lindex $ends 0]
                set start [[[$end path] start_path] arrival]
                set slack [$end slack]
                dict set times $check $name $edge [expr {$side eq "max" ? $slack + $start : $slack - $start}]
            }
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach {side check} {max late min early} {
            foreach edge {rise fall} {
                set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -sort_by_slack]
                if {![llength $ends]} continue
                dict set times $check $name $edge [[lindex $ends 0] data_arrival_time]
            }
        }
    }
    return $times
}

# A table's value at one load, straight between its two nearest points
proc table_value {loads values load} {
    set last [expr {[llength $loads] - 1}]
    for {set i 1} {$i < $last && [lindex $loads $i] < $load} {incr i} {}
    lassign [lrange $loads [expr {$i - 1}] $i] x0 x1
    lassign [lrange $values [expr {$i - 1}] $i] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Ports timed with the derates, then without them as write_timing_model sees the block
set derated [port_times]
unset_timing_derate
set nominal [port_times]
set late_file $build/views/${design}_$corner.lib.part
write_timing_model -library_name ${design}_$corner $late_file

# Offsets of the setup and hold times, ps
# Each grows by the slack that the derates take from the port's worst path. With 5% on every cell and net, that is
# 5% of the delay from the pin plus 5% of the clock's insertion at the register.
set offsets {}
foreach check {setup hold} {
    dict for {name edges} [dict get $nominal $check] {
        dict for {edge time} $edges {
            dict set offsets $check $name $edge [expr {($time - [dict get $derated $check $name $edge]) * 1e12}]
        }
    }
}

# Clock-to-output delays, ps, at each output's load (fF)
# Both stay nominal, since the chip derates them as any cell's arcs: the late model's is the longest path to the
# output and the early model's the shortest. The tables of write_timing_model give only the slope over the load.
# Their level depends on the searches made before it: after the ports were timed they read 10 to 28 ps above the
# paths' arrivals at SS, and in a fresh session idx_data[9], behind 4.8 fF of wire, read 5 ps short at FF. Each table
# is therefore moved to read the path's own arrival at the port's load, which is the constraints' load on the port
# and the model pin's own capacitance, its wire inside the block.
set arrivals {}
foreach check {late early} {
    dict for {name edges} [dict get $nominal $check] {
        dict for {edge time} $edges { dict set arrivals $check $name $edge [expr {$time * 1e12}] }
    }
}
set loads {}
foreach port [all_outputs] { dict set loads [get_full_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e15}] }

# The late model is write_timing_model's with these offsets; the early one has the short delays.
set stream [open $late_file]
set lines [split [read -nonewline $stream] \n]
close $stream
set head [join [lrange $lines 0 20] \n]
if {![regexp {time_unit\s*:\s*"1ps"} $head] || ![regexp {capacitive_load_unit\s*\(1,fF\)} $head]} {
    error "model_derates: $late_file is not in ps and fF"
}
set late {}
set early {}
set moved {}
set clocks {}
set kind ""
set table ""
foreach line $lines {
    set early_line $line
    if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
        set kind ""
        set capacitance 0.0
    }
    regexp {^\s*capacitance : ([-\d.]+);} $line -> capacitance
    # The offsets are kept by pin, so a pin must have arcs to one clock only.
    if {[regexp {^\s*related_pin : "(.+)";} $line -> clock]} {
        if {[dict exists $clocks $pin] && [dict get $clocks $pin] ne $clock} {
            error "model_derates: $pin has arcs to [dict get $clocks $pin] and $clock"
        }
        dict set clocks $pin $clock
    }
    if {[regexp {timing_type : (setup|hold)_(rising|falling);} $line -> check]} { set kind $check }
    if {[regexp {timing_type : (rising|falling)_edge;} $line]} { set kind delay }
    if {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} { set table constraint }
    if {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} { set table delay }
    if {[regexp {^\s*(rise|fall)_transition\(} $line]} { set table transition }
    regexp {^\s*index_1\("([^"]*)"\);$} $line -> index
    if {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> start values end]} {
        set values [split $values ,]
        set shifts {}
        if {$table eq "constraint" && $kind in {setup hold}} {
            if {![dict exists $offsets $kind $pin $edge]} { error "model_derates: no $kind path from $pin on a $edge" }
            # Both models take the moved setup and hold times.
            set shift [dict get $offsets $kind $pin $edge]
            set shifts [list $kind $shift early $shift]
        }
        if {$table eq "delay" && $kind eq "delay"} {
            set load [expr {[dict get $loads $pin] + $capacitance}]
            set value [table_value [lmap point [split $index ,] { string trim $point }] $values $load]
            foreach check {late early} {
                if {![dict exists $arrivals $check $pin $edge]} {
                    error "model_derates: no $check path to $pin on a $edge"
                }
                lappend shifts $check [expr {[dict get $arrivals $check $pin $edge] - $value}]
            }
        }
        foreach {check shift} $shifts {
            set text $start[join [lmap value $values { format %.5f [expr {$value + $shift}] }] ,]$end
            if {$check eq "early"} { set early_line $text } else { set line $text }
            if {$check ne "early" || $table eq "delay"} { dict lappend moved "$table $check" $shift }
        }
    }
    lappend late $line
    lappend early $early_line
}
set early [lreplace $early 0 0 [string map [list ${design}_$corner ${design}_${corner}_early] [lindex $early 0]]]

set stream [open $late_file w]
puts $stream [join $late \n]
close $stream
set early_file $build/views/${design}_${corner}_early.lib
set stream [open $early_file.part w]
puts $stream [join $early \n]
close $stream
file rename -force $early_file.part $early_file

dict for {key shifts} $moved {
    puts [format "model derates: %d %s tables moved by %.1f to %.1f ps" [llength $shifts] $key \
        [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
}
