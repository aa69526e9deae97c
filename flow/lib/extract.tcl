# Extraction for timing at both corners
# extract_parasitics annotates only the first corner of the session, so the fast corner's hold ran on estimates
# (22,129 drivers unannotated, hold 30 ps off the sign-off's). The extraction is written once and read back into
# each corner, and the port budgets are taken again from the extracted tree, as the sign-off takes them. A driver
# with loads left without parasitics stops the stage; the tree's dummy loads and unused block outputs drive nothing.
proc extract_corners {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef.part
    file rename -force $spef.part $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    read_constraints

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} { error "extract: no annotation report" }
    set missing {}
    foreach line [lrange [split $annotation \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {![llength $pin]} { error "extract: unannotated driver $name is neither pin nor port" }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend missing $name
        }
    }
    puts "extract: $listed drivers without parasitics, [llength $missing] of them with loads"
    if {[llength $missing]} { error "extract: [llength $missing] loaded drivers without parasitics, first [lindex $missing 0]" }
}
