# Port timing of scout_unit at one corner, on its own netlist or on its Liberty model (see unit_model_check.sh)

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set root [file normalize [file join [file dirname [info script]] ..]]
set role [setting CHECK_ROLE unit]
set corner [setting CHECK_CORNER SS]
set views [file normalize [setting CHECK_VIEWS $root/build/handoff/base]]
set reports [file normalize [setting CHECK_REPORTS $root/build/model_check/base]]/$corner
# A group's worst slack on the model may differ from the unit's by 8 ps at SS and 5 ps at FF. With both sides at an
# ideal input transition every port agrees within 0.1 ps (model-check-3). The margin is for the drivers of the
# functional constraints, a BUFx4 at each input and a BUFx8 at each clock: the model's setup and hold times are
# scalars at an ideal transition, and behind the drivers the unit's slack moves by up to 7.1 ps more than the
# model's at SS and 4.5 ps at FF. A model without the derates reads the trigger inputs 40 to 46 ps optimistic at SS,
# and one without its early model the outputs' hold up to 37 ps (model-check-1, model-check-4).
set margin [setting CHECK_MARGIN [dict get {SS 8 FF 5} $corner]]
set library [dict get {SS slow FF fast} $corner]
file mkdir $reports

proc note {text} { puts "model check $::corner: $text" }
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

proc input_file {path} {
    if {![file isfile $path] || [file size $path] == 0} { error "missing or empty input $path" }
    return $path
}

if {[catch {

suppress_msg 1212 1010

# Kit cells
set kit [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty [input_file $kit/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$stamp.lib.gz]
    }
    read_liberty [input_file $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# The unit on its final netlist and parasitics, or the wrapper around its model
set netlist [input_file $views/scout_unit.v]
set parasitics [input_file $views/scout_unit_$library.spef]
if {$role eq "unit"} {
    read_liberty [input_file $kit/fakeram7_2048x39.lib]
    read_liberty [input_file $views/scout_slice_$library.lib]
    read_verilog $netlist
    link_design scout_unit
    read_spef $parasitics
} else {
    # The late model gives the setup checks and the early one the hold checks, as the integration notes ask.
    read_liberty -max [input_file $views/scout_unit_$library.lib]
    read_liberty -min [input_file $views/scout_unit_${library}_early.lib]
    # The wrapper takes its ports from the unit's netlist, so that a pin missing from the model fails the link.
    set names {}
    set declarations {}
    set stream [open $netlist]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend names $name
            lappend declarations " $direction $range$name;"
        } elseif {[llength $names]} {
            break
        }
    }
    close $stream
    set stream [open $reports/wrapper.v w]
    puts $stream "module scout_unit_wrapper ([join $names {, }]);"
    puts $stream [join $declarations \n]
    puts $stream " scout_unit u_unit ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $stream endmodule
    close $stream
    read_verilog $reports/wrapper.v
    if {![link_design -no_black_boxes scout_unit_wrapper]} { error "the wrapper does not link to the model" }
    note [format "wrapper of %d ports around %s from %s/scout_unit_%s.lib and its early model" [llength $names] \
        [get_property [get_cells u_unit] ref_name] [file tail $views] $library]
}

# Constraints
# The mean clock arrival is taken over the unit's own registers, as in its sign-off, where the slices and index
# memories are macros. In the wrapper the model's clock pin is the only register pin left.
set macros {fakeram7_2048x39 scout_slice}
rename ::sta::all_registers ::sta::unit_all_registers
proc ::sta::all_registers {args} {
    set found [::sta::unit_all_registers {*}$args]
    if {"-clock_pins" ni $args} { return $found }
    return [lmap pin $found { if {[[[$pin instance] cell] name] in $::macros} continue; set pin }]
}
set ::clock_tree_built 1
cd $root
source constraints/scout_unit.func.sdc
cd $reports
rename ::sta::all_registers {}
rename ::sta::unit_all_registers ::sta::all_registers

# The unit's derates stay on. On the model they reach the clock-to-output delays, as the chip's own derates would;
# its setup and hold times carry the unit's derates already.
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation
# The SDC's arrival queries froze each net's reduced model before the loads were set.
if {$role eq "unit"} { read_spef $parasitics }

# Budget origins
# A budget counts from the clock arrival at the reference register that at_mean_arrival chose, late in a setup check
# and early in a hold check. In the wrapper that register is the model's clock pin.
proc arrival {pin side} {
    set times [dict values [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]]
    if {![llength $times]} { error "no clock arrival at [get_full_name $pin]" }
    return [tcl::mathfunc::$side {*}$times]
}
# Arrivals are read only after a timing update.
sta::worst_slack_cmd max
set stream [open $reports/$role.tsv w]
foreach clock {core_clk ring_clk} {
    set reference ""
    foreach key [array names ::clock_arrival::chosen $clock,*] { set reference $::clock_arrival::chosen($key) }
    set origin {}
    foreach side {min max} { dict set origin $side [expr {$reference eq "" ? 0.0 : [arrival $reference $side]}] }
    set label [expr {$reference eq "" ? "the clock's edge" : [get_full_name $reference]}]
    note [format "%s budgets count from %s, at %s ps early and %s ps late" $clock $label \
        [ps [dict get $origin min]] [ps [dict get $origin max]]]
    puts $stream [join [list origin $clock [dict get $origin min] [dict get $origin max] $label] \t]
}

# Worst slack of each port's paths
# The resets are left out: their bound ignores clock latency, which no arc of a model can express.
set skipped {core_clk ring_clk core_rst_n ring_rst_n}
set timed 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $skipped} continue
    set direction [sta::port_direction $port]
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
        set ends [find_timing_paths $through $port -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        set clock [get_full_name [expr {$direction eq "input" ? [get_property $end startpoint_clock] : [$end target_clk]}]]
        puts $stream [join [list port $name $direction $side [$end slack] $clock [get_full_name [$end pin]]] \t]
        incr timed
    }
}
close $stream
note "$timed port paths timed ($role)"
if {$role eq "unit"} { puts "MODEL CHECK DONE $corner"; exit 0 }

# Comparison
proc table {file} {
    set rows {}
    set stream [open $file]
    while {[gets $stream line] >= 0} { lappend rows [split $line \t] }
    close $stream
    return $rows
}
set origins {}
set slacks {}
foreach role {unit model} {
    foreach row [table [input_file $reports/$role.tsv]] {
        if {[lindex $row 0] eq "origin"} {
            lassign $row - clock early late
            dict set origins $role $clock [dict create min $early max $late]
        } else {
            lassign $row - name direction side slack clock
            dict set slacks $name $side $role [list $slack $clock $direction]
        }
    }
}

# The model's budgets count from its clock pin and the unit's from its reference register, so the model's slack is
# moved by the difference of the two origins: an input's arrival and an output's required time move with it.
set groups {}
set failures {}
set largest 0.0
dict for {name sides} $slacks {
    regsub -all {\[\d+\]} $name {} group
    regsub {^(trig|link)\d} $group {\1*} group
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        # A check that neither side times, such as setup from the scan inputs in functional mode, is left out.
        if {![dict exists $sides $side unit] && ![dict exists $sides $side model]} continue
        if {![dict exists $sides $side unit] || ![dict exists $sides $side model]} {
            lappend failures "$name $check timed on one side only"
            continue
        }
        lassign [dict get $sides $side unit] unit clock direction
        lassign [dict get $sides $side model] model
        set shift [expr {[dict get $origins unit $clock $side] - [dict get $origins model $clock $side]}]
        set model [expr {($direction eq "input") == ($side eq "max") ? $model - $shift : $model + $shift}]
        if {abs($model - $unit) > abs($largest)} {
            set largest [expr {$model - $unit}]
            set largest_at "$name $check"
        }
        foreach {key value} [list unit $unit model $model] {
            if {![dict exists $groups $group $check $key] || $value < [dict get $groups $group $check $key]} {
                dict set groups $group $check $key $value
            }
        }
    }
}

# Each group's worst slack on the model against the unit's
set lines [list "Worst port slack at $corner, ps: the unit on its netlist and parasitics, and its model" \
    [format "%-18s %10s %10s %8s %10s %10s %8s" ports "setup unit" model diff "hold unit" model diff]]
foreach group [lsort [dict keys $groups]] {
    set row [format "%-18s" $group]
    foreach check {setup hold} {
        if {![dict exists $groups $group $check]} {
            append row [format " %10s %10s %8s" - - -]
            continue
        }
        set unit [dict get $groups $group $check unit]
        set model [dict get $groups $group $check model]
        set difference [expr {$model - $unit}]
        append row [format " %10s %10s %8s" [ps $unit] [ps $model] [ps $difference]]
        if {abs($difference) * 1e12 > $margin} {
            lappend failures [format "%s %s: model %s ps, unit %s ps" $group $check [ps $model] [ps $unit]]
        }
    }
    lappend lines $row
}
set stream [open $reports/compare.rpt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
if {[info exists largest_at]} { note "largest difference at one port [ps $largest] ps, $largest_at" }

if {[llength $failures]} {
    set stream [open $reports/failures.rpt w]
    puts $stream [join $failures \n]
    close $stream
    foreach failure [lrange $failures 0 19] { note "FAIL $failure" }
    if {[llength $failures] > 20} { note "FAIL and [expr {[llength $failures] - 20}] more in $reports/failures.rpt" }
    puts "MODEL CHECK FAIL $corner: [llength $failures] failures at a margin of $margin ps"
    exit 1
}
puts "MODEL CHECK PASS $corner: every group's worst slack within $margin ps"

} message]} {
    puts "MODEL CHECK FAIL $corner: sta stopped: $message"
    puts $::errorInfo
    exit 1
}
