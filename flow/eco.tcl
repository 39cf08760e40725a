source $env(FLOW_SCRIPTS)/read_stage.tcl
source $env(FLOW_SCRIPTS)/clock.tcl
route_clock_trunks
set ::clock_tree_built 1
read_sdc $env(SDC)
unset_case_analysis [get_ports scan_en]

set dbu [$block getDbUnitsPerMicron]

# start cells, held in place
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[string match FILLER* [$inst getName]]} continue
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
puts "eco: [dict size $start_cells] start cells held"

proc terminals {net} {
    set names {}
    foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
    lsort $names
}
set start_terminals [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { dict set start_terminals [$net getName] [terminals $net] }
}

# the new netlist, by register name, timed on the routed wires
source $env(LAYOUT_HOOKS)/routed_extraction.tcl
source $env(LAYOUT_HOOKS)/eco_update.tcl

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![string match FILLER* [$inst getName]]} {
        lappend new_cells $inst
    }
}
set removed_names {}
dict for {name status} $start_cells {
    if {[$block findInst $name] eq "NULL"} { lappend removed_names $name }
}
puts "eco: [llength $new_cells] cells added, [llength $removed_names] removed by the netlist update"
set new_registers [lmap inst $new_cells {expr {[string match DFF* [[$inst getMaster] getName]] ? $inst : [continue]}}]

proc location {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc nearest {x y candidates} {
    set best ""
    set distance Inf
    foreach inst $candidates {
        lassign [location $inst] cx cy
        set d [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $inst
        }
    }
    return $best
}

# test enable of new clock gates, from the scan enable leaf of the nearest old gate
set old_gates {}
set new_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[dict exists $start_cells [$inst getName]]} { lappend old_gates $inst } else { lappend new_gates $inst }
}
foreach gate $new_gates {
    # clock cells are SLVT
    regsub {_ASAP7_75t_[RL]$} [[$gate getMaster] getName] _ASAP7_75t_SL slvt
    $gate swapMaster [$db findMaster $slvt]
    set neighbour [nearest {*}[location $gate] $old_gates]
    set enable [$gate findITerm SE]
    set old [$enable getNet]
    $enable disconnect
    $enable connect [[$neighbour findITerm SE] getNet]
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set tie [[lindex [$old getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
    puts "eco: [$gate getName] test enable from [[$enable getNet] getName]"
}

# New sinks join the core clock tree at its nearest leaf buffer: a flop on the buffer's output, a new
# clock gate on its input, so that the gate's own delay stands in for the buffer's. A new gate is put
# among the flops that it clocks.
set leaf_buffers {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_core_clk [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { lappend leaf_buffers [$driver getInst] }
}
foreach gate $new_gates {
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [location [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    $gate setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    set buffer [nearest $x $y $leaf_buffers]
    set clock [$gate findITerm CLK]
    $clock disconnect
    $clock connect [[$buffer findITerm A] getNet]
    puts "eco: [$gate getName] at ([format %.1f $x], [format %.1f $y]) on the input of [$buffer getName]"
}
foreach inst $new_registers {
    set clock [$inst findITerm CLK]
    if {![string match clknet_leaf_*_core_clk [[$clock getNet] getName]]} continue
    set buffer [nearest {*}[location $inst] $leaf_buffers]
    $clock disconnect
    $clock connect [[$buffer findITerm Y] getNet]
    puts "eco: [$inst getName] on [[$clock getNet] getName]"
}

# scan: new flops become scan flops and join the chain of the nearest old flop of their clock, ahead of it
set flop_named [dict create]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { dict set flop_named [string map {\\ {}} [$inst getName]] $inst }
}
set core_flops {}
set names [open $env(CHAIN_FLOPS)]
while {[gets $names name] >= 0} {
    if {![dict exists $flop_named $name]} { error "eco: chain flop $name is gone" }
    lappend core_flops [dict get $flop_named $name]
}
close $names
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set inserted [open $env(STAGE_OUT)/inserted.tsv w]
set new_flops 0
foreach inst $new_registers {
    set master [[$inst getMaster] getName]
    if {![string match DFFHQN* $master]} { error "eco: [$inst getName] is a $master, which has no scan twin here" }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set origin [$inst getOrigin]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    $inst setOrigin {*}$origin
    $inst setPlacementStatus PLACED
    set follower [nearest {*}[location $inst] $core_flops]
    set follower_input [$follower findITerm SI]
    set shift_net [$follower_input getNet]
    $follower_input disconnect
    [$inst findITerm SI] connect $shift_net
    [$inst findITerm SE] connect [[$follower findITerm SE] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block eco_scan_$new_flops]
        [$inst findITerm QN] connect $output
    }
    $follower_input connect $output
    puts $inserted "[string map {\\ {}} [$follower getName]]\t[string map {\\ {}} [$inst getName]]"
    incr new_flops
    puts "eco: [$inst getName] stitched ahead of [$follower getName]"
}
close $inserted

# place the new cells in the free sites, with every start cell locked
remove_fillers
detailed_placement

proc changed_nets {} {
    global block start_terminals
    set changed {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $start_terminals $name] || [dict get $start_terminals $name] ne [terminals $net]} {
            lappend changed $net
        }
    }
    return $changed
}

# Repair of the new logic and the new scan links, on placement estimates. Every start cell and every
# net that the ECO left alone is held, so that the repairs can only size the new cells and buffer the
# changed nets. The new cones come from synthesis at minimum size, and their setup is repaired with the
# margin that the start layout had at sign-off.
# Spare cells, the VERSION tie cells and their nets were kept when the stage was read, and stay kept.
estimate_parasitics -placement
set changed [changed_nets]
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets [dict create]
foreach net [$block getNets] {
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        dict set held_nets [$net getName] $net
    }
}
foreach net $changed {
    if {[dict exists $held_nets [$net getName]]} { $net setDoNotTouch 0 }
}
repair_design
set eco_setup_margin 20.0
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
foreach inst $held_cells { $inst setDoNotTouch 0 }
dict for {name net} $held_nets { $net setDoNotTouch 0 }
detailed_placement

# A changed net that lost a pin, or has no wires left, is routed again in whole. One that only gained
# pins keeps its wires and is extended to the new pins. Wires of other nets that cross a new cell, or a
# pin that the router must reach, on the layers of the pins, are taken up too, so that the router
# reaches those pins while every other wire stays fixed.
set changed [changed_nets]
set regions {}
set reach 0
set whole {}
foreach net $changed {
    set name [$net getName]
    set before [expr {[dict exists $start_terminals $name] ? [dict get $start_terminals $name] : {}}]
    set now [terminals $net]
    set lost 0
    foreach terminal $before {
        if {[lsearch -exact -sorted $now $terminal] < 0} { set lost 1 }
    }
    if {$lost || [$net getWire] eq "NULL"} {
        lappend whole $net
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set terminal [$inst getName]/[[$iterm getMTerm] getName]
        if {!$lost && [$net getWire] ne "NULL" && [lsearch -exact -sorted $before $terminal] >= 0} continue
        if {[dict exists $start_cells [$inst getName]]} {
            set box [$iterm getBBox]
            lappend regions [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        } else {
            set box [$inst getBBox]
            lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set low_layers {M1 M2 V1}
set shape [odb::dbShape]
set rerouted [dict create]
foreach net $changed { dict set rerouted [$net getName] 1 }
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[dict exists $rerouted [$net getName]]} continue
    set wbox [$wire getBBox]
    set candidates {}
    foreach region $regions {
        lassign $region x0 y0 x1 y1
        if {[$wbox xMax] < $x0 || [$wbox xMin] > $x1 || [$wbox yMax] < $y0 || [$wbox yMin] > $y1} continue
        lappend candidates $region
    }
    if {![llength $candidates]} continue
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    set blocking 0
    while {!$blocking && [$itr next $shape]} {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $low_layers} continue
        foreach region $candidates {
            lassign $region x0 y0 x1 y1
            if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                set blocking 1
                break
            }
        }
    }
    if {$blocking} {
        odb::dbWire_destroy $wire
        dict set rerouted [$net getName] 1
    }
}
puts "eco: [llength $changed] changed nets, [llength $whole] of them routed in whole, and [expr {[dict size $rerouted] - [llength $changed]}] nets over their pins to route"
set rerouted_file [open $env(STAGE_OUT)/rerouted.txt w]
puts $rerouted_file [join [dict keys $rerouted] \n]
close $rerouted_file

# Repair and routing name their cells from counters, and may give a new cell the name of a removed
# start cell, which would read as that cell moved.
foreach name $removed_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst rename eco_$name
        puts "eco: new cell $name renamed eco_$name"
    }
}
dict for {name status} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}
write_def $env(STAGE_OUT)/placed.def
