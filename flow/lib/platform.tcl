# ASAP7 platform, read in place

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set vt_names {L LVT R RVT SL SLVT}

proc cell_lefs {flavours} {
    set files {}
    foreach flavour $flavours {
        lappend files $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    return $files
}

# Corner is SS, TT or FF as the kit's Liberty names end.
proc cell_libs {corner flavours} {
    set files {}
    foreach flavour $flavours {
        set vt [dict get $::vt_names $flavour]
        set base $::platform_dir/lib/NLDM/asap7sc7p5t
        lappend files ${base}_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files ${base}_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files ${base}_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files ${base}_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files ${base}_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

proc macro_lef {name} { return $::platform_dir/lef/$name.lef }
proc macro_lib {name} { return $::platform_dir/lib/NLDM/$name.lib }

# Stages of a block
set stage_files {
    synth 1_synth.v
    floorplan 2_floorplan.odb
    place_gp 3_1_place_gp.odb
    place 3_place.odb
    cts 4_cts.odb
    route 5_route.odb
    final 6_final.odb
}
