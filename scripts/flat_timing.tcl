# Flat timing of a level with its hardened blocks linked in, one mode and one corner a session (see flat_timing.sh)

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set root [file normalize [file join [file dirname [info script]] ..]]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set reports [file normalize [setting FLAT_REPORTS $root/build/flat/${mode}_$corner]]
file mkdir $reports
foreach file {link.log parasitics.log annotation.rpt check_setup.rpt clocks.rpt crossings.rpt} { file delete $reports/$file }
set failures {}

proc note {text} { puts "flat $::mode $::corner: $text" }

proc failure {text} {
    if {$text in $::failures} return
    lappend ::failures $text
    note "FAIL $text"
}

proc finish {} {
    if {[llength $::failures]} {
        puts "FLAT TIMING FAIL $::mode $::corner: [join $::failures {; }]"
        exit 1
    }
    puts "FLAT TIMING PASS $::mode $::corner"
    exit 0
}

proc input_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        failure "missing or empty input $path"
        finish
    }
    return $path
}

proc picoseconds {seconds} { format %.1f [expr {$seconds * 1e12}] }

# Runs a script with its report output going to a file in the reports, and returns that output.
proc captured {file script} {
    sta::redirect_string_begin
    set failed [catch { uplevel 1 $script } message options]
    set text [sta::redirect_string_end]
    set stream [open $::reports/$file a]
    puts -nonewline $stream $text
    close $stream
    if {$failed} { return -options $options $message }
    return $text
}

proc first_line {text} { lindex [split [string trim $text] \n] 0 }

if {[catch {

if {$mode ni {func shift}} { error "unknown mode $mode" }
if {$corner ni {SS FF}} { error "unknown corner $corner" }
suppress_msg 1212

# Levels
set top [setting FLAT_TOP scout_unit]
set top_run [file normalize [setting FLAT_TOP_RUN $root/build/signoff/unit_full]]
set top_netlist [input_file $top_run/layout/final.v]
set top_spef [input_file $top_run/parasitics/$corner.spef]
set block [setting FLAT_BLOCK scout_slice]
set block_run [setting FLAT_BLOCK_RUN $root/build/signoff/slice_full]
set instances [setting FLAT_INSTANCES {u_slice0 u_slice1 u_slice2 u_slice3}]
if {$block_run eq "none"} {
    set instances {}
} else {
    set block_run [file normalize $block_run]
    set block_netlist [input_file $block_run/layout/final.v]
    set block_spef [input_file $block_run/parasitics/$corner.spef]
}
note "top $top from $top_run"
if {[llength $instances]} { note "block $block from $block_run as $instances" }

# Liberty
# The kit's clock gates pass CLK to GCLK only 'when' ENA or SE is high, so OpenSTA drops the arc wherever case
# analysis holds one of them (scan_en in shift mode) and the registers behind go unclocked. We read copies without
# that condition, as sign-off does.
set kit [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set condition {(timing_type : combinational_\w+;\s+)when : "\(ENA\) \+ \(!ENA \* SE\)";}
file mkdir $reports/liberty
foreach vt {RVT LVT SLVT} {
    set original [input_file $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    set stream [open $original]
    set text [read $stream]
    close $stream
    if {![regsub -all $condition $text {\1} text]} { error "no clock gate condition in $original" }
    set stream [open $reports/liberty/[file tail $original] w]
    puts -nonewline $stream $text
    close $stream

    foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty [input_file $kit/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$stamp.lib.gz]
    }
    read_liberty $reports/liberty/[file tail $original]
}
# Both memories have a typical view only, read at every corner.
set macros {fakeregfile_128x64 fakeram7_2048x39}
foreach macro $macros { read_liberty [input_file $kit/$macro.lib] }

# Netlists
# A module or port that is not found only gets a warning, so any warning fails here.
set text [captured link.log {
    read_verilog $top_netlist
    if {[llength $instances]} { read_verilog $block_netlist }
    set linked [link_design -no_black_boxes $top]
}]
if {[set warnings [regexp -all -line {^Warning} $text]]} { failure "$warnings warnings linking, first [first_line $text]" }
if {!$linked} {
    failure "$top does not link"
    finish
}

set leaves 0
set unbound {}
foreach instance [sta::network_leaf_instances] {
    incr leaves
    if {[[$instance cell] liberty_cell] eq "NULL"} { lappend unbound [get_full_name $instance] }
}
if {[llength $unbound]} { failure "[llength $unbound] cells without Liberty, first [lindex $unbound 0]" }
foreach instance $instances {
    set found [get_cells -quiet $instance]
    if {![llength $found] || [get_property $found ref_name] ne $block || ![get_property $found is_hierarchical]} {
        failure "$instance is not a linked instance of $block"
    }
}
note "linked $top with [llength $instances] instances of $block, $leaves leaf cells"

# A cut connection leaves a leaf input without a driver.
set floating {}
foreach instance [sta::network_leaf_instances] {
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[sta::pin_direction $pin] ne "input"} continue
        set edges [[lindex [$pin vertices] 0] in_edge_iterator]
        if {![$edges has_next]} { lappend floating [get_full_name $pin] }
        $edges finish
    }
    $pins finish
}
if {[llength $floating]} { failure "[llength $floating] leaf inputs without a driver, first [lindex $floating 0]" }

# Parasitics
# A SPEF that names a net or pin the netlist does not have only gets a warning, so any warning fails here.
proc read_parasitics {} {
    set text [captured parasitics.log {
        read_spef $::top_spef
        foreach instance $::instances { read_spef -path $instance $::block_spef }
    }]
    if {[set warnings [regexp -all -line {^Warning} $text]]} {
        failure "$warnings warnings reading parasitics, first [first_line $text]"
    }
}
read_parasitics

# Constraints
# Port budgets count from the mean clock arrival at the top's own registers, as in the top's sign-off, where the
# slices and memories are macros. While the SDC is read, all_registers leaves out their clock pins.
proc own_register {pin} {
    set instance [$pin instance]
    if {[[$instance cell] name] in $::macros} { return 0 }
    set name [get_full_name $instance]
    foreach block $::instances { if {[string first $block/ $name] == 0} { return 0 } }
    return 1
}
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
    set found [::sta::flat_all_registers {*}$args]
    if {"-clock_pins" ni $args} { return $found }
    return [lmap pin $found { if {![own_register $pin]} continue; set pin }]
}
set ::clock_tree_built 1
set sdc_root [file normalize [setting FLAT_SDC_ROOT $root]]
cd $sdc_root
source [input_file $sdc_root/constraints/$top.$mode.sdc]
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers

# The memory derate of the block's own constraints, taken from them so that both levels read one figure
if {[llength $instances]} {
    set derates 0
    set stream [open [input_file $sdc_root/constraints/$block.tcl]]
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*set_timing_derate\s.*\[get_lib_cells \*/fakeregfile_128x64\]} $line]} {
            eval $line
            incr derates
        }
    }
    close $stream
    if {$derates != 2} { failure "found $derates of the two fakeregfile_128x64 derates in $block.tcl" }
}
cd $reports

foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
foreach key [lsort [array names ::clock_arrival::chosen]] { note "port reference [string map {, { at }} $key]" }

# Once the SDC has asked for clock arrivals, each net keeps its reduced model, which the loads and drivers set after
# that do not reach. Reading the parasitics again rebuilds them.
read_parasitics

# Annotation
# A driver without parasitics counts when it has loads. The tree's dummy loads drive nothing.
set unannotated_bound 0
set text [captured annotation.rpt { report_parasitic_annotation -report_unannotated }]
if {[regexp -all {Found \d+ } $text] != 2} { error "cannot read report_parasitic_annotation" }
set unannotated {}
foreach line [split $text \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin ne "NULL"} {
        set edges [[lindex [$pin vertices] 0] out_edge_iterator]
        set loaded [$edges has_next]
        $edges finish
        if {!$loaded} continue
    }
    lappend unannotated $name
}
note "drivers without parasitics [llength $unannotated], bound $unannotated_bound"
if {[llength $unannotated] > $unannotated_bound} {
    failure "[llength $unannotated] drivers without parasitics, first [lindex $unannotated 0]"
}

# Clocks and endpoints
set text [captured check_setup.rpt { check_setup -verbose -no_clock -unconstrained_endpoints -loops }]
if {[string trim $text] ne ""} { failure "check_setup: [first_line $text]" }

# Scan inputs in functional mode
# The constraints take setup from the scan inputs out of functional mode, where scan_en is held low. Hold from them
# stays timed and has the same ends, each of which must be a scan flop's SI pin with its SE at 0 by case analysis.
# FLAT_FREE_SCAN_EN=1 leaves scan_en free, which must fail here.
if {$mode eq "func"} {
    if {[setting FLAT_FREE_SCAN_EN 0]} { unset_case_analysis [get_ports scan_en] }
    set scan_ports [get_ports -quiet scan_in*]
    if {![llength $scan_ports]} { failure "no scan input ports" }
    set held 0
    foreach end [find_timing_paths -path_delay min -from $scan_ports -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $end endpoint]
        set name [get_full_name $pin]
        if {[get_property $pin is_port]} {
            failure "a scan input path ends at the port $name"
            continue
        }
        set enable [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/SE]
        if {[get_property $pin lib_pin_name] ne "SI" || ![llength $enable] || [sta::pin_sim_logic_value $enable] ne "0"} {
            failure "a scan input path ends at $name, which is no scan input held by SE at 0"
            continue
        }
        incr held
    }
    note "scan inputs reach $held ends, each a scan flop's SI pin with SE at 0"
    if {!$held} { failure "no path from the scan inputs" }
}

# Whole design
foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e29} {
        failure "no $check path is timed"
        continue
    }
    set tns [sta::total_negative_slack_cmd $side]
    set violators [sta::endpoint_violation_count $side]
    note [format "%-5s worst %8s ps  tns %10s ps  violating endpoints %d" $check [picoseconds $worst] [picoseconds $tns] $violators]
    if {$worst < 0} { failure "$check slack [picoseconds $worst] ps" }
    report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/$check.rpt
}

# Clock arrivals
proc rise_arrivals {pin} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        if {![dict exists $found $clock] || $time > [dict get $found $clock]} { dict set found $clock $time }
    }
    $paths finish
    return $found
}

proc block_instance {name} {
    foreach instance $::instances { if {[string first $instance/ $name] == 0} { return $instance } }
    return ""
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

proc arrival_row {label times} {
    if {![llength $times]} {
        failure "no clock arrival for [string trim $label]"
        lappend ::clock_rows [format "%-56s %6d %8s %8s %8s %8s" $label 0 - - - -]
        return
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend ::clock_rows [format "%-56s %6d %8s %8s %8s %8s" $label [llength $times] [picoseconds $low] \
        [picoseconds [mean $times]] [picoseconds $high] [picoseconds [expr {$high - $low}]]]
}

# Registers by level and clock
set top_arrivals [dict create core_clk {} ring_clk {}]
set block_arrivals {}
foreach instance $instances { dict set block_arrivals $instance {} }
set clock_pins {}
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $macros} continue
    set register [get_full_name [$pin instance]]
    dict set clock_pins $register [get_full_name $pin]
    set arrivals [rise_arrivals $pin]
    if {![dict size $arrivals]} { lappend unclocked $register }
    set instance [block_instance $register]
    dict for {clock time} $arrivals {
        if {$instance eq ""} {
            dict set top_arrivals $clock $register $time
        } elseif {$clock eq "core_clk"} {
            dict set block_arrivals $instance $register $time
        }
    }
}
if {[llength $unclocked]} { failure "[llength $unclocked] registers without a propagated rise clock arrival, first [lindex $unclocked 0]" }
set core [dict get $top_arrivals core_clk]
set clock_rows {}
arrival_row "top core_clk" [dict values $core]

# Top registers behind each clock gate
set grouped {}
set gates 0
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    if {[block_instance $name] ne ""} continue
    incr gates
    set behind {}
    set macro_pins {}
    foreach pin [get_fanout -from [$gate find_pin GCLK] -flat] {
        set register [get_full_name [$pin instance]]
        if {[dict exists $core $register] && [dict get $clock_pins $register] eq [get_full_name $pin]} {
            dict set behind $register [dict get $core $register]
            dict set grouped $register 1
        } elseif {[[[$pin instance] cell] name] in $macros && [dict exists [rise_arrivals $pin] core_clk]} {
            # A memory macro's own gate clocks no register: its row gives the macro's clock pins.
            dict set macro_pins [get_full_name $pin] [dict get [rise_arrivals $pin] core_clk]
        }
    }
    if {![dict size $behind] && [dict size $macro_pins]} {
        arrival_row "  behind $name (macro pins)" [dict values $macro_pins]
    } else {
        arrival_row "  behind $name" [dict values $behind]
    }
}
if {!$gates} { failure "no clock gate in $top outside the blocks" }

# Top registers on port paths
set port_registers {}
# Clock ports are left out, since their fanout runs on through every register.
set ends [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]
set starts [get_fanin -to [all_outputs] -startpoints_only -flat]
foreach pin [concat $ends $starts] {
    set register [get_full_name [$pin instance]]
    if {[dict exists $core $register]} {
        dict set port_registers $register [dict get $core $register]
        dict set grouped $register 1
    }
}
arrival_row "  on port paths" [dict values $port_registers]
arrival_row "  rest" [lmap register [dict keys $core] { if {[dict exists $grouped $register]} continue; dict get $core $register }]
# A block timed alone has no ring clock.
if {[llength [get_clocks -quiet ring_clk]]} { arrival_row "top ring_clk" [dict values [dict get $top_arrivals ring_clk]] }

# The top's sign-off holds these within 5% of the period from the mean.
set period [[sta::find_clock core_clk] period]
set offset ""
if {[dict size $port_registers]} {
    set top_mean [mean [dict values $core]]
    dict for {register time} $port_registers {
        if {$offset eq "" || abs($time - $top_mean) > abs($offset)} {
            set offset [expr {$time - $top_mean}]
            set farthest $register
        }
    }
}

# Blocks
set boundary_rows {}
set boundary_worst ""
foreach instance $instances {
    # A hierarchical pin has no arrival of its own, so the block's clock is read at the leaf loads of its net.
    set buffers {}
    set pin [lindex [get_pins -quiet $instance/core_clk] 0]
    if {$pin ne ""} {
        foreach load [sta::net_load_pins [$pin net]] {
            set arrivals [rise_arrivals $load]
            if {[block_instance [get_full_name $load]] eq $instance && [dict exists $arrivals core_clk]} {
                lappend buffers [dict get $arrivals core_clk]
            }
        }
    }
    arrival_row "$instance core_clk pin, first buffers" $buffers
    set registers [dict values [dict get $block_arrivals $instance]]
    arrival_row "$instance registers" $registers

    # Top registers on each side
    set launching {}
    set inputs [get_pins -quiet $instance/* -filter "direction == input"]
    if {[llength $inputs]} {
        foreach start [get_fanin -to $inputs -startpoints_only -flat] {
            set register [get_full_name [$start instance]]
            if {[dict exists $core $register]} { dict set launching $register [dict get $core $register] }
        }
    }
    set capturing {}
    set outputs [get_pins -quiet $instance/* -filter "direction == output"]
    if {[llength $outputs]} {
        foreach end [get_fanout -from $outputs -endpoints_only -flat] {
            set register [get_full_name [$end instance]]
            if {[dict exists $core $register]} { dict set capturing $register [dict get $core $register] }
        }
    }
    set row [format "%-10s" $instance]
    if {[llength $registers]} {
        set block_mean [mean $registers]
        append row [format " %8s" [picoseconds $block_mean]]
    } else {
        append row [format " %8s" -]
    }
    foreach {side found} [list launching $launching capturing $capturing] {
        if {![dict size $found] || ![llength $registers]} {
            failure "no boundary skew of $instance to the top registers $side"
            append row [format "   %6d %8s %8s" [dict size $found] - -]
            continue
        }
        set side_mean [mean [dict values $found]]
        set skew [expr {$block_mean - $side_mean}]
        if {$boundary_worst eq "" || abs($skew) > abs($boundary_worst)} { set boundary_worst $skew }
        append row [format "   %6d %8s %8s" [dict size $found] [picoseconds $side_mean] [picoseconds $skew]]
    }
    lappend boundary_rows $row
}

# Report
set lines [list "Clock arrival at the clock pins, $mode $corner: latest rise, ps" ""]
lappend lines [format "%-56s %6s %8s %8s %8s %8s" group count min mean max spread]
lappend lines {*}$clock_rows ""
if {$offset eq ""} {
    failure "no port path register to measure from the top mean"
} else {
    lappend lines [format "Port path register farthest from the top mean: %s, %+.1f ps (5%% of the period is %s ps)" \
        $farthest [expr {$offset * 1e12}] [picoseconds [expr {0.05 * $period}]]]
}
if {[llength $instances]} {
    lappend lines "" "Boundary skew: block register mean minus the mean of the top registers on each side"
    lappend lines [format "%-10s %8s   %6s %8s %8s   %6s %8s %8s" block mean launch mean skew capture mean skew] {*}$boundary_rows
}
set stream [open $reports/clocks.rpt w]
puts $stream [join $lines \n]
close $stream

# Summary line
set figures {}
if {[dict size $core]} {
    set times [dict values $core]
    lappend figures "top mean [picoseconds [mean $times]] spread [picoseconds [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]"
}
if {$offset ne ""} { lappend figures [format "port register %+.1f" [expr {$offset * 1e12}]] }
if {$boundary_worst ne ""} { lappend figures [format "boundary skew %+.1f" [expr {$boundary_worst * 1e12}]] }
note [format "%-28s %s ps" "clock arrival" [join $figures "  "]]

# Paths across the block boundaries
proc crossing {name args} {
    set slacks {}
    foreach {side check} {max setup min hold} {
        set worst ""
        foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1] {
            if {$worst eq "" || [$end slack] < $worst} { set worst [$end slack] }
        }
        if {$worst eq ""} {
            lappend slacks [format "%-5s %8s   " $check none]
            # Shift mode holds the scan muxes on their scan inputs, so a functional crossing may have no path there.
            if {$::mode eq "func"} { failure "no $check path $name" }
            continue
        }
        lappend slacks [format "%-5s %8s ps" $check [picoseconds $worst]]
        if {$worst < 0} { failure "$check slack [picoseconds $worst] ps $name" }
        set stream [open $::reports/crossings.rpt a]
        puts $stream "=== $name, $check"
        close $stream
        report_checks {*}$args -path_delay $side -group_path_count 3 -sort_by_slack -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $::reports/crossings.rpt
    }
    note [format "%-28s %s" $name [join $slacks "  "]]
}

proc data_pins {instance direction skipped} {
    set kept {}
    foreach pin [get_pins $instance/* -filter "direction == $direction"] {
        set port [get_property $pin lib_pin_name]
        set skip 0
        foreach pattern $skipped { if {[string match $pattern $port]} { set skip 1 } }
        if {!$skip} { lappend kept $pin }
    }
    return $kept
}

if {[llength $instances]} {
    foreach instance $instances {
        crossing "into $instance" -through [data_pins $instance input {core_clk ring_in_*}]
        crossing "out of $instance" -through [data_pins $instance output ring_out_*]
    }
    set first [lindex $instances 0]
    crossing "ring entry > $first" -through [get_pins $first/ring_in_*]
    # Both ends of a hop sit on one flat net, which a second -through would never match.
    foreach from [lrange $instances 0 end-1] to [lrange $instances 1 end] {
        crossing "ring hop $from > $to" -through [get_pins $to/ring_in_*]
    }
    set last [lindex $instances end]
    crossing "ring return $last >" -through [get_pins $last/ring_out_*]
}

} message]} {
    failure "sta stopped: $message"
    puts $::errorInfo
}
finish
