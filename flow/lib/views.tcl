# Views of a hardened block for the level above: an abstract LEF and a Liberty timing model for one corner
source flow/lib/open.tcl
set corner $::env(STEP)
set stage $::env(VIEW_STAGE)
file mkdir $build/views

# One corner in the session, so that the model carries that corner's own clock-to-output times
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
source $platform_dir/liberty_suppressions.tcl
foreach lib [cell_libs $kit_corner $flavours] { read_liberty $lib }
foreach macro $macros { read_liberty [macro_lib $macro] }
foreach block $black_boxes { read_liberty build/$block/views/${block}_$corner.lib }
read_db $build/[dict get $stage_files $stage]

# The functional constraints without drivers: a driving cell on the clock port would enter every arc of the model.
set core_period $clock_period
set scan_shift 0
set ::clock_tree_built [expr {$stage in {cts route final}}]
source constraints/$design.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
# write_timing_model reads no parasitics that extract_parasitics only keeps for the resizer: written without the
# SPEF read back, the models had the bare pins' load, 45 ps too little insertion delay and hold constraints 48 ps
# short at FF against flat timing.
if {$stage in {route final}} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/views/${design}_$corner.spef
    read_spef $build/views/${design}_$corner.spef
    report_parasitic_annotation
} else {
    estimate_parasitics -placement
}
# write_timing_model leaves out the derates. Made with MODEL_DERATES=1, the model takes them into its setup and hold
# times, and an early model with the outputs' shortest paths goes with it.
if {[info exists ::env(MODEL_DERATES)] && $::env(MODEL_DERATES)} {
    source flow/lib/model_derates.tcl
} else {
    write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib.part
}
file rename -force $build/views/${design}_$corner.lib.part $build/views/${design}_$corner.lib

# The abstract once, from the slow session. A band kept for the level above loses its blockage first, so that the
# abstract leaves those tracks open.
if {$corner eq "slow"} {
    if {[info exists reserved_layer]} {
        set reserved [[ord::get_db_tech] findLayer $reserved_layer]
        foreach obstruction [[ord::get_db_block] getObstructions] {
            if {[[$obstruction getBBox] getTechLayer] eq $reserved} { odb::dbObstruction_destroy $obstruction }
        }
    }
    write_abstract_lef $build/views/$design.lef.part
    file rename -force $build/views/$design.lef.part $build/views/$design.lef
}
