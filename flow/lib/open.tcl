# Session set-up shared by the OpenROAD stages
source flow/lib/platform.tcl
source flow/lib/layout.tcl
source flow/$::env(BLOCK)/setup.tcl
set build build/$design
file mkdir $build/reports

proc read_physical {} {
    read_lef $::tech_lef
    foreach lef [cell_lefs $::flavours] { read_lef $lef }
    foreach macro $::macros { read_lef [macro_lef $macro] }
    foreach block $::black_boxes { read_lef build/$block/views/$block.lef }
}

# Each macro has one typical view, which serves both corners under its derate.
proc read_libraries {} {
    source $::platform_dir/liberty_suppressions.tcl
    # The kit's fast RVT library splits the XOR and half-adder arcs unlike its slow one; each corner keeps its own.
    suppress_message STA 1111
    define_corners slow fast
    foreach lib [cell_libs SS $::flavours] { read_liberty -corner slow $lib }
    foreach lib [cell_libs FF $::flavours] { read_liberty -corner fast $lib }
    foreach macro $::macros {
        read_liberty -corner slow [macro_lib $macro]
        read_liberty -corner fast [macro_lib $macro]
    }
    foreach block $::black_boxes {
        read_liberty -corner slow build/$block/views/${block}_slow.lib
        read_liberty -corner fast build/$block/views/${block}_fast.lib
    }
}

# The functional constraints, with scan_en left free so that shift paths get hold repair in the flow. Its own
# paths, to every clock domain, get four core periods, since the tester holds it for several idle cycles around
# each change; sign-off holds it constant in both modes.
proc read_constraints {} {
    read_sdc constraints/$::design.func.sdc
    unset_case_analysis [get_ports $::scan_enable]
    set_max_delay [expr {4 * $::clock_period}] -from [get_ports $::scan_enable]
    # A hardened block's timing model has no on-chip variation on its inner arcs, so the flow times the paths into
    # each instance against a setup uncertainty raised by block_setup_margin at its clock pin, and, where a stage
    # sets block_hold_margin, a hold uncertainty raised by that much. The final report and the views go without
    # them, as the sign-off does.
    if {[info exists ::block_setup_margin] && $::flow_margins} {
        foreach block $::black_boxes {
            foreach cell [get_cells -quiet -filter "ref_name == $block" *] {
                set clock_pin [get_pins [get_full_name $cell]/[dict get $::early_clock_pins $block]]
                set_clock_uncertainty -setup [expr {$::setup_uncertainty + $::block_setup_margin}] $clock_pin
                if {[info exists ::block_hold_margin]} {
                    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::block_hold_margin}] $clock_pin
                }
            }
        }
    }
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
}

set flow_margins 1

# From the clock tree on, the constraints count port budgets from the built tree.
proc open_stage {stage} {
    set ::clock_tree_built [expr {$stage in {cts route final}}]
    read_libraries
    read_db $::build/[dict get $::stage_files $stage]
    read_constraints
    set_dont_use $::dont_use
}

# A stage's database appears only once it is complete.
proc save_stage {stage} {
    set path $::build/[dict get $::stage_files $stage]
    write_db $path.part
    file rename -force $path.part $path
}

proc report_stage {stage} {
    set report $::build/reports/$stage.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input fanout} \
        -digits 1 -corner slow > $report
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 -corner fast >> $report
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 -corner slow >> $report
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_design_area
}
