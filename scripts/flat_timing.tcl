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
foreach file {link.log parasitics.log annotation.rpt check_setup.rpt crossings.rpt} { file delete $reports/$file }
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
