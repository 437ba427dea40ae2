set_thread_count $env(THREADS)

set platform $env(PLATFORM_DIR)

# slow corner views
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

proc save_stage {name} {
    write_db $::env(BUILD_DIR)/$name.odb
    write_def $::env(BUILD_DIR)/$name.def
}

proc load_stage {name} {
    read_db $::env(BUILD_DIR)/$name.odb
}

# parasitics and the functional constraints, for the stages that time
proc load_timing {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_sdc $::env(FUNC_SDC)
}
