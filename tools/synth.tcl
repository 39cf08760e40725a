set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(THREADS)

# libraries at the slow corner, macros last
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# cells that layout or scan cannot use
# flops without a scan twin are barred, so that every register maps to DFFHQN or DFFLQN and can be
# swapped for SDFH or SDFL after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates with the test enable left for scan
set_clock_gating -cells ICGx1_ASAP7_75t_R

# the pending table size, where make is given one
if {[info exists env(PENDING_ENTRIES)] && $env(PENDING_ENTRIES) ne ""} {
    read_rtl -parameter PENDING_ENTRIES=$env(PENDING_ENTRIES)
}
read_rtl -top $env(DESIGN_TOP) {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Each VERSION bit keeps its wrapper, so that the net of the driving tie cell reaches the read logic,
# and both tie cells, although the open one has no reader. A metal change can then swap the two.
set_dont_touch [get_cells -hierarchical {*.u_version_bit *.u_version_bit.u_high *.u_version_bit.u_low}]

synthesize -stages $out/stages
write_hints $out/hints
report_results
report_cell_usage
write_netlist $out/$env(DESIGN_TOP).v
write_register_record $out/registers.tsv
