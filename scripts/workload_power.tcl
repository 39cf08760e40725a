# POWER_DEF=.. POWER_SPEF=.. POWER_SDC=.. POWER_VCD=.. POWER_SCOPE=.. LIMITS=.. PLATFORM_DIR=..
#   openroad -exit scripts/workload_power.tcl
# Power of a simulated workload at the typical corner. The macros' views carry no power, so
# each instance adds the figure that the limits give for its macro.
set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macros { read_lef $platform/lef/$macro.lef }
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} { read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro $macros { read_liberty $lib_dir/$macro.lib }
read_def $env(POWER_DEF)
read_spef $env(POWER_SPEF)

set ::clock_tree_built 1
read_sdc $env(POWER_SDC)
set_propagated_clock [all_clocks]

# activity of every pin from the simulation, none assumed
read_vcd -scope $env(POWER_SCOPE) $env(POWER_VCD)
set annotation_file [file rootname $env(POWER_VCD)].annotation
report_activity_annotation > $annotation_file
set file [open $annotation_file]
set annotation [read $file]
close $file
puts $annotation
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    error "the activity annotation report could not be read"
}
if {$missing > 0.05 * ($annotated + $missing)} {
    error "activity for only $annotated of [expr {$annotated + $missing}] pins"
}

# macro power per instance, from the limits file
set macro_mw [dict create]
set limits [open $env(LIMITS)]
foreach line [split [read $limits] "\n"] {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> name value]} {
        dict set macro_mw $name $value
    }
}
close $limits
set macro_total 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $macros $master] >= 0} {
        if {![dict exists $macro_mw $master]} {
            error "no power figure for macro $master in $env(LIMITS)"
        }
        set macro_total [expr {$macro_total + [dict get $macro_mw $master]}]
    }
}

report_power
set cells_w [lindex [sta::design_power [sta::cmd_scene]] 3]
set total_mw [expr {$cells_w * 1e3 + $macro_total}]
puts [format "cell power %.3f mW, macro power %.3f mW" [expr {$cells_w * 1e3}] $macro_total]
puts [format "FIGURE power_mw %.3f" $total_mw]
