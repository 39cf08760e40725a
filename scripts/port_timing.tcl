# SIDE=block|model MODE=.. CORNER=.. VIEWS=.. PLATFORM_DIR=.. TABLE=.. openroad -exit scripts/port_timing.tcl
set side $env(SIDE)
set mode $env(MODE)
set corner $env(CORNER)
set views $env(VIEWS)
set top dir_slice

# port bits from the hand-off netlist
set file [open $views/$top.v]
set header [read $file 20000]
close $file
set ports {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $header] {
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
        for {set bit $low} {$bit <= $high} {incr bit} { lappend ports [list $direction "$name\[$bit\]" $name $range] }
    } else {
        lappend ports [list $direction $name $name ""]
    }
}
set names [lsort -unique [lmap port $ports { lindex $port 2 }]]

set file [open $views/${top}_$mode.sdc]
set constraints [read $file]
close $file
regexp {create_clock -name core_clk -period ([0-9.]+)} $constraints -> core_period
regexp {create_clock -name tck -period ([0-9.]+)} $constraints -> tck_period

if {$side eq "block"} {
    # the routed block with its extracted wires, under the mode's constraints less port delays and drivers
    source flow/corner_libs.tcl
    read_verilog $views/$top.v
    link_design $top
    read_spef $views/${top}_$corner.spef

    # OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which leaves
    # every gated register untimed in shift. There scan_en is held at the scan flops instead, since the
    # gates then pass every pulse.
    set shift_enable 0
    set kept [lmap line [split $constraints \n] {
        if {[regexp {^set_(input_delay|output_delay|driving_cell) } $line]} continue
        if {[regexp {^set_case_analysis 1 \[get_ports \{?scan_en\}?\]} $line]} {
            set shift_enable 1
            continue
        }
        set line
    }]
    set file [open $env(TABLE).sdc w]
    puts $file [join $kept \n]
    close $file
    read_sdc $env(TABLE).sdc
    if {$shift_enable} {
        set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
        set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
        puts "scan_en held at 1 on [llength $scan_flops] scan flops"
    }
} else {
    # the abstract and the model stand in for the block in a top that wires every port straight out
    read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
    read_lef $views/$top.lef
    read_liberty $views/${top}_${mode}_$corner.lib
    set file [open $env(TABLE).v w]
    puts $file "module ${top}_top ([join $names {, }]);"
    foreach port [lsort -unique -index 2 $ports] {
        lassign $port direction bit name range
        puts $file "  $direction $range$name;"
    }
    puts $file "  $top u_block ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $env(TABLE).v
    link_design ${top}_top

    # the abstract and the model must have the same pins
    set master [[ord::get_db] findMaster $top]
    set cell [get_lib_cells */$top]
    foreach port $ports {
        lassign $port direction bit
        set term [$master findMTerm $bit]
        set pin [get_lib_pins -quiet [get_full_name $cell]/$bit]
        if {$term eq "NULL" || [string tolower [$term getIoType]] ne $direction} {
            error "$bit is not an $direction of the abstract"
        }
        if {$pin eq "" || [get_property $pin direction] ne $direction} {
            error "$bit is not an $direction of the model"
        }
    }
    puts "abstract and model: the same [llength $ports] signal pins"

    # the top's clocks, uncertainty, derates and loads, as the block's constraints give them
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    create_clock -name tck -period $tck_period [get_ports tap_tck]
    set_propagated_clock [all_clocks]
    foreach line [split $constraints \n] {
        if {[regexp {^set_(load|timing_derate|clock_uncertainty) } $line] && ![regexp {ctrl_clk|get_lib_cells} $line]} {
            eval $line
        }
    }
}

# every port against the clock at its own pin, with no delay outside
set clock_ports {core_clk tap_tck}
foreach port $ports {
    lassign $port direction bit
    if {$bit in $clock_ports} continue
    set clock [expr {[string match tap_* $bit] ? "tck" : "core_clk"}]
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $bit]
    } else {
        set_output_delay 0 -clock $clock [get_ports $bit]
    }
}

# A port without paths reads a slack of 0 or INF, and only those are searched for paths, which is slow
# on the whole block.
proc port_slack {bit direction side} {
    set slack [get_property [get_ports $bit] slack_$side]
    if {$slack ne "INF" && $slack != 0.0} { return [format %.2f $slack] }
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $from [get_ports $bit] -path_delay $side -group_path_count 1]
    if {![llength $paths]} { return "-" }
    format %.2f [get_property [lindex $paths 0] slack]
}

set file [open $env(TABLE) w]
puts $file "port\tdirection\tclock\tperiod\tslack_max\tslack_min"
foreach port $ports {
    lassign $port direction bit
    if {$bit in $clock_ports} continue
    set clock [expr {[string match tap_* $bit] ? "tck" : "core_clk"}]
    set period [expr {$clock eq "tck" ? $tck_period : $core_period}]
    puts $file [join [list $bit $direction $clock $period [port_slack $bit $direction max] [port_slack $bit $direction min]] \t]
}
close $file
puts "port timing of the $side, mode $mode, corner $corner: $env(TABLE)"
