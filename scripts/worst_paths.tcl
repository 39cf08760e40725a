# DEF=.. SPEF=.. SDC=.. CORNER=SS|FF REPORT=.. PLATFORM_DIR=.. [PATHS=5] openroad -exit scripts/worst_paths.tcl
set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}
set corner $env(CORNER)
set mode [file rootname [file tail $env(SDC)]]
set count [expr {[info exists env(PATHS)] ? $env(PATHS) : 5}]
set work [file dirname $env(REPORT)]
# setup at the slow corner, hold at the fast one
switch $corner {
    SS { set check setup; set delay max }
    FF { set check hold; set delay min }
    default { error "worst paths: corner $corner is neither SS nor FF" }
}

# The kit's clock gates give their falling CLK to GCLK arc a when condition on ENA and SE. With scan_en
# held at 1 in shift, the timer then disables the gate's clock arcs, and the control clock, which is
# generated on the gate's output, loses its source latency. A copy of each sequential library without
# that condition is read instead.
proc read_sequential_liberty {path} {
    global work
    set input [open $path]
    set lines [split [read $input] \n]
    close $input
    # a copy of its own, since sessions of other modes may run beside this one
    set output [file tempfile copy [file join $work [file tail $path]]]
    set gate_output 0
    set fall 0
    set dropped 0
    foreach line $lines {
        if {[regexp {^\s*pin \((\w+)\)} $line -> pin]} { set gate_output [expr {$pin eq "GCLK"}] }
        if {[regexp {^\s*(timing|internal_power) \(\)} $line]} { set fall 0 }
        if {$gate_output && [regexp {timing_type : combinational_fall;} $line]} { set fall 1 }
        if {$gate_output && $fall && [regexp {^\s*when : } $line]} {
            incr dropped
            continue
        }
        puts $output $line
    }
    close $output
    if {$dropped == 0} { error "worst paths: no clock gate condition found in $path" }
    read_liberty $copy
    file delete $copy
}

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
    read_sequential_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
read_def $env(DEF)

# The port budgets are taken from the extracted clock arrivals, and the loads that the constraints set
# are timed wrongly until the parasitics are read again, so the SPEF is read on both sides of the SDC.
read_spef $env(SPEF)
set clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
read_spef $env(SPEF)

set macro_kinds {fakeram_256x128 "way macro" fakeram7_256x32 "replacement macro" fakeregfile_64x64 "payload macro"}

# floorplan regions from the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set macro_boxes {}
set row_top 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [lindex [split [$inst getName] .] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { set row_top [expr {max($row_top, [$box yMax])}] }
}

proc region {x y} {
    global macro_boxes row_top dbu
    set nearest ""
    foreach item $macro_boxes {
        lassign $item name x0 y0 x1 y1
        set distance [expr {double(max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)) / $dbu}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $name $distance] }
    }
    set band [expr {$y <= $row_top ? "macro row" : "north band"}]
    if {[lindex $nearest 1] == 0} { return "$band, [lindex $nearest 0] pin" }
    format "%s, %.0f um from %s" $band [lindex $nearest 1] [lindex $nearest 0]
}

proc edge {x y} {
    global die
    set gaps [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
        [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
    return "[lindex [lsort -integer -stride 2 -index 0 $gaps] 1] edge"
}

# kind, location, region and unit of a path's start or end
proc place {pin} {
    global block dbu
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        set box [[$block findBTerm $name] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        return [list port [format "%.1f %.1f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] [edge $x $y] port]
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {[[$inst getMaster] isBlock]} {
        set kind [dict get $::macro_kinds [[$inst getMaster] getName]]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set kind "clock gate"
    } else {
        set kind register
    }
    if {![regexp {^(u_core\.u_[a-z_]+|u_[a-z_0-9]+)\.} [get_full_name [$pin instance]] -> unit]} { set unit top }
    list $kind [format "%.1f %.1f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] [region $x $y] $unit
}

# cells on the data path, the launching and capturing cells aside
proc depth {end} {
    set skip {}
    foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
        if {![$pin is_top_level_port]} { lappend skip [get_full_name [$pin instance]] }
    }
    set cells {}
    set buffers 0
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        set name [get_full_name [$pin instance]]
        if {$name in $skip || $name in $cells} continue
        lappend cells $name
        if {[regexp {^(BUF|HB|INV)} [get_property [$pin instance] ref_name]]} { incr buffers }
    }
    list [llength $cells] $buffers
}

proc describe {title item} {
    global mode corner check report
    set start_pin [dict get $item start]
    set end_pin [dict get $item end]
    lassign [place $start_pin] start_kind start_xy start_region start_unit
    lassign [place $end_pin] end_kind end_xy end_region end_unit
    set lines [list \
        [format "%s %s %s %s: slack %.1f ps, %s, %d cells, %d of them buffers or inverters" $mode $corner $check $title \
            [dict get $item slack] [dict get $item kind] [dict get $item cells] [dict get $item buffers]] \
        [format "    from %s (%s) at %s um, %s" [get_full_name $start_pin] $start_unit $start_xy $start_region] \
        [format "    to   %s (%s) at %s um, %s" [get_full_name $end_pin] $end_unit $end_xy $end_region]]
    puts [join $lines \n]
    puts $report [join $lines \n]
}

# A search frees the paths of the one before, so each path is reduced at once to its pins, slack, kind
# of start and end, and depth. Paths from and to ports and macros are searched apart, since they can lie
# beyond the first thousand endpoints of their clock.
proc search {wanted args} {
    set items {}
    set kinds {}
    set rank 0
    foreach end [find_timing_paths -path_delay $::delay -endpoint_path_count 1 -sort_by_slack {*}$args] {
        set start_pin [get_property $end startpoint]
        set end_pin [get_property $end endpoint]
        set kind "[lindex [place $start_pin] 0] to [lindex [place $end_pin] 0]"
        if {[incr rank] > $wanted && $kind in $kinds} continue
        lappend kinds $kind
        lassign [depth $end] cells buffers
        lappend items [dict create slack [get_property $end slack] start $start_pin end $end_pin kind $kind \
            cells $cells buffers $buffers]
    }
    return $items
}

set worst [search $count -group_path_count 1000]
if {![llength $worst]} { error "worst paths: no $check path in $mode at $corner" }
set ranges [list [list -from [all_inputs]] [list -to [all_outputs]]]
foreach macro $macros {
    set cells [get_cells -filter "ref_name == $macro"]
    lappend ranges [list -from $cells] [list -to $cells]
}
set candidates $worst
foreach range $ranges {
    lappend candidates {*}[search 0 -group_path_count 1 {*}$range]
}
set candidates [lsort -real -command {apply {{a b} {expr {[dict get $a slack] < [dict get $b slack] ? -1 : 1}}}} $candidates]

set report [open $env(REPORT) w]
set rank 0
set shown {}
foreach item [lrange $worst 0 $count-1] {
    describe [incr rank] $item
    lappend shown [list [dict get $item start] [dict get $item end]]
}
set kinds {}
foreach item $candidates {
    set kind [dict get $item kind]
    if {$kind in $kinds} continue
    lappend kinds $kind
    set pins [list [dict get $item start] [dict get $item end]]
    if {$pins in $shown} continue
    describe "worst $kind" $item
    lappend shown $pins
}

# the paths in full
puts $report ""
close $report
foreach pins $shown {
    lassign $pins from to
    if {![$from is_top_level_port]} { set from [$from instance] }
    report_checks -path_delay $delay -from $from -to $to -format full_clock_expanded -fields {fanout capacitance slew} \
        -digits 1 >> $env(REPORT)
}
