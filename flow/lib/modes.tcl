# Hand-off constraints of a hardened block: one mode's SDC written flat from the final database, and in the functional
# session its netlist
source flow/lib/open.tcl
set mode $::env(STEP)
file mkdir $build/views

read_libraries
read_db $build/[dict get $stage_files final]
foreach corner {slow fast} { read_spef -corner $corner $build/views/${design}_$corner.spef }

# The port budgets count from the built tree, so the reference registers are chosen on the extracted parasitics.
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
write_sdc -no_timestamp $build/views/${design}_$mode.sdc.part
file rename -force $build/views/${design}_$mode.sdc.part $build/views/${design}_$mode.sdc

# Netlist without the cells that have no signal pin (fillers, taps and decaps), which are millions in the top
if {$mode eq "func"} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]
            if {![llength $signals]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $build/views/$design.v.part
    file rename -force $build/views/$design.v.part $build/views/$design.v
}
