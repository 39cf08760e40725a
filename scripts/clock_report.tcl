# CLOCK_DEF=.. PLATFORM_DIR=.. [INSERTION_LIMIT=ps] [SKEW_LIMIT=ps] [CLOCK_CORNER=SS|TT|FF] openroad -exit scripts/clock_report.tcl
set insertion_limit [expr {[info exists env(INSERTION_LIMIT)] ? $env(INSERTION_LIMIT) : 350.0}]
set skew_limit [expr {[info exists env(SKEW_LIMIT)] ? $env(SKEW_LIMIT) : 80.0}]
set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}

# one corner alone, the slow one unless named
set corner [expr {[info exists env(CLOCK_CORNER)] ? $env(CLOCK_CORNER) : "SS"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macros { read_lef $platform/lef/$macro.lef }
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} { read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macros { read_liberty $lib_dir/$macro.lib }
read_def $env(CLOCK_DEF)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# routed wires are extracted, placed ones estimated
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    # the extraction reaches the timer only through a SPEF file
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    close [file tempfile spef .spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    estimate_parasitics -placement
}

# late arrival of the rising edge at every register and macro clock pin of the core tree
set arrivals {}
foreach clock {core_clk ctrl_clk} {
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} continue
        dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
}
foreach cell [get_cells -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -quiet [get_full_name $cell]/*clk] {
        dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
}
set ranked [lsort -real -stride 2 -index 1 $arrivals]
lassign [lrange $ranked 0 1] earliest_pin earliest
lassign [lrange $ranked end-1 end] latest_pin latest
set macro_pins [lsearch -all -inline -regexp [dict keys $arrivals] {^u_\w+\.u_macro/}]
set register_times [dict values [dict remove $arrivals {*}$macro_pins]]
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]

set failures 0
proc check {ok item text} {
    puts [format "%-4s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    if {!$ok} { incr ::failures }
}
puts [format "clock: %d pins (%d of macros), %s" [dict size $arrivals] [llength $macro_pins] \
    [expr {$routed ? "extracted" : "estimated"}]]
check [expr {$latest <= $insertion_limit}] insertion [format "%.1f ps at %s, limit %.1f" $latest $latest_pin $insertion_limit]
check [expr {$latest - $earliest <= $skew_limit}] skew [format "%.1f ps, from %s (%.1f) to %s (%.1f), limit %.1f" \
    [expr {$latest - $earliest}] $earliest_pin $earliest $latest_pin $latest $skew_limit]
puts [format "     registers from %.1f to %.1f ps, mean %.1f" [tcl::mathfunc::min {*}$register_times] \
    [tcl::mathfunc::max {*}$register_times] $register_mean]
foreach pin [lsort $macro_pins] {
    set time [dict get $arrivals $pin]
    puts [format "     %-22s %6.1f ps, %+6.1f from the registers' mean" $pin $time [expr {$time - $register_mean}]]
}
if {$failures} { exit 1 }
