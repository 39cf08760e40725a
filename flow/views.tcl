set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}
set corner $env(VIEW_CORNER)
set out $env(STAGE_OUT)

# one corner per session, so that no view takes another corner's delays
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
read_def $env(STAGE_IN)
source $platform/setRC.tcl

# parasitics of the routed design
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/dir_slice_$corner.spef
read_spef $out/dir_slice_$corner.spef

# constraints as built, with propagated clocks and no input drivers
set clock_tree_built 1
set views_without_drivers 1
source $env(SDC)
set_propagated_clock [all_clocks]
write_sdc $out/dir_slice_$corner.sdc
write_timing_model $out/dir_slice_$corner.lib

# corner-free views, once
if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $out/dir_slice.lef
    write_verilog $out/dir_slice.v
}
