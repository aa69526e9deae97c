# Placement stage: global placement, scan stitching and a first legalisation (3_1), then repair (3_place)
source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
set step $::env(STEP)

if {$step eq "global"} {
    read_libraries
    read_db $build/[dict get $stage_files floorplan]
    read_checked_constraints
    set_dont_use $dont_use

    buffer_ports
    global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
    stitch_scan_chains $scan_chains $async_inputs
    if {[info exists block_chains]} { connect_block_chains $slice_instance $block_chains }

    # Legal already, so that the checks below and the early sign-off see cells on their rows
    detailed_placement
    check_placement -verbose
    global_connect
    estimate_parasitics -placement
    check_constraints
    check_macros
    check_supplies
    report_stage place_gp
    save_stage place_gp
} else {
    open_stage place_gp
    estimate_parasitics -placement
    repair_design
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100 -verbose
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    global_connect
    estimate_parasitics -placement
    check_constraints
    check_macros
    check_supplies
    report_stage place
    save_stage place
}
