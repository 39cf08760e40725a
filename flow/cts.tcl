source $env(FLOW_SCRIPTS)/read_stage.tcl
source $env(FLOW_SCRIPTS)/clock.tcl
set dbu [$block getDbUnitsPerMicron]

# a buffer at every port that switches
buffer_ports -inputs -outputs

detailed_placement

# clock gates in SLVT
foreach inst [$block getInsts] {
    if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_[RL]$} [[$inst getMaster] getName] -> base]} {
        $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
    }
}

# The tree builder would put the macros on a tree of their own and clock them far from the registers.
# Their clock pins are taken off the tree and hung on it again afterwards, each at a chosen latency.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend macro_pins $iterm
            $iterm disconnect
        }
    }
}

# The builder spends skew on timing unless it is bounded. Its bound and the way macros' advance together
# stay inside the 80 ps that the tree may spread.
source $env(LAYOUT_HOOKS)/tree.tcl
route_clock_trunks

# late arrival at the slow corner
proc late_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {[regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { return $late }
    return ""
}

estimate_parasitics -placement

# Each macro gets a buffer of its own, on the tree net whose arrival gives the macro the latency of the
# registers around it. The way macros are clocked earlier, because their read path needs the time.
proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}
proc pin_of {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set registers {}
set drivers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[string match clkbuf_* [$inst getName]]} {
        lappend drivers [list [location [$inst findITerm Y]] [$inst findITerm Y]]
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} { lappend registers [list [location $iterm] $iterm] }
    }
}

set macro_master [$db findMaster [lindex $macro_clock_sizes 0]]
set hung {}
foreach pin $macro_pins {
    set inst [$pin getInst]
    set here [location $pin]
    set times {}
    foreach register $registers {
        if {[distance [lindex $register 0] $here] > $macro_neighbourhood} continue
        set time [late_arrival [pin_of [lindex $register 1]]]
        if {$time ne ""} { lappend times $time }
    }
    set advance [expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? $way_clock_advance : 0}]
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $advance}]

    set buffer [odb::dbInst_create $block $macro_master clock_macro_[regsub -all {[.\[\]]} [$inst getName] _]_[[$pin getMTerm] getName]]
    # the net takes a name of its own, since a netlist reader refuses a net and a cell of one name
    set buffer_net [odb::dbNet_create $block [$buffer getName]_net]
    $buffer_net setSigType CLOCK
    [$buffer findITerm Y] connect $buffer_net
    $pin connect $buffer_net
    # the buffer stands beside the pin, outside the macro and its halo
    set box [$inst getBBox]
    set side [expr {[lindex $here 0] < ([$box xMin] + [$box xMax]) / 2.0 / $dbu ? -1 : 1}]
    set edge [expr {($side < 0 ? [$box xMin] : [$box xMax]) / double($dbu)}]
    $buffer setLocation [expr {int(($edge + $side * ($macro_halo + 1.0)) * $dbu)}] [expr {int([lindex $here 1] * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend hung [list $pin $buffer $target [llength $times]]
}
detailed_placement
estimate_parasitics -placement

# The driver is chosen for a buffer delay of 25 ps first, and then twice for the delay measured behind
# the last choice. The buffer's size then trims what the tree's levels leave.
foreach pass {1 2 3} {
    foreach item $hung {
        lassign $item pin buffer target count
        set input [$buffer findITerm A]
        set here [location $input]
        set delay 25.0
        if {$pass > 1} {
            set delay [expr {[late_arrival [pin_of $pin]] - [late_arrival [pin_of [[$input getNet] getFirstOutput]]]}]
        }
        set best ""
        foreach driver $drivers {
            if {[distance [lindex $driver 0] $here] > 2 * $macro_neighbourhood} continue
            set time [late_arrival [pin_of [lindex $driver 1]]]
            if {$time eq ""} continue
            set error [expr {abs($time + $delay - $target)}]
            if {$best eq "" || $error < [lindex $best 0]} { set best [list $error [lindex $driver 1]] }
        }
        $input disconnect
        $input connect [[lindex $best 1] getNet]
    }
    estimate_parasitics -placement
}
foreach item $hung {
    lassign $item pin buffer target count
    set best ""
    foreach size $macro_clock_sizes {
        $buffer swapMaster [$db findMaster $size]
        set error [expr {abs([late_arrival [pin_of $pin]] - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $size] }
    }
    $buffer swapMaster [$db findMaster [lindex $best 1]]
}
estimate_parasitics -placement
foreach item $hung {
    lassign $item pin buffer target count
    set pin_name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    puts [format "cts: %-28s %3d registers near, target %6.1f ps, arrival %6.1f ps" $pin_name $count $target \
        [late_arrival [pin_of $pin]]]
    set_dont_touch [get_cells [$buffer getName]]
}

# the tree is taken as built, so that repairs may still move its leaves a little
source $env(LAYOUT_HOOKS)/tree_kept.tcl


# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $env(SDC)

# repair at both corners
# Port paths lose about 30 ps to the tree here, through the derates on its latency. The core has room
# for half as many cells again, so area is priced low enough for the repair to buy that time back.
estimate_parasitics -placement
source $env(LAYOUT_HOOKS)/area_price.tcl
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# The design repair can split a port's net into a buffer and a few pins left on the port, passing over
# the port buffer. Such a port gets a buffer of its own in front of all its loads.
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT"} continue
    set net [$port getNet]
    set buffered 0
    set unbuffered 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] ne "CORE"} continue
        if {[string match {BUF*} [[[$iterm getInst] getMaster] getName]] || [string match {HB*} [[[$iterm getInst] getMaster] getName]]} {
            incr buffered
        } else {
            incr unbuffered
        }
    }
    if {$buffered > 0 && $unbuffered > 0} {
        puts "port [$port getName]: $buffered buffers and $unbuffered other loads, buffered in front"
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_SL -net [get_nets [$net getName]] -buffer_name port_split -net_name port_split
    }
}
detailed_placement
check_placement -verbose
global_connect

write_def $env(STAGE_OUT)/cts.def
write_verilog $env(STAGE_OUT)/cts.v

estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_skew -scenes slow
report_clock_skew -scenes fast
source $env(FLOW_SCRIPTS)/report.tcl
