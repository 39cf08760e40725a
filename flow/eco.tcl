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

# the new netlist, by register name, timed on the routed wires; the edits stay open for incremental
# placement and routing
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

# place the new cells, free their sites of old wires, and route what changed
source $env(LAYOUT_HOOKS)/eco_place.tcl

# Wires of old nets that cross the new cells on the lowest layers block their pins, and the router
# then rips up whole regions around them. Those nets are routed again with the changed ones.
set dbu [$block getDbUnitsPerMicron]
set regions {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || [string match FILLER* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
}
set low_layers {M1 M2 V1}
set shape [odb::dbShape]
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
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
            lassign $region x0 y0 x1 y1 inst
            if {[$shape xMax] <= $x0 || [$shape xMin] >= $x1 || [$shape yMax] <= $y0 || [$shape yMin] >= $y1} continue
            # its own pins are the net's business
            set own 0
            foreach iterm [$net getITerms] { if {[$iterm getInst] eq $inst} { set own 1 } }
            if {!$own} { set blocking 1; break }
        }
    }
    if {$blocking} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "eco: wires of $cleared nets over the new cells taken up"
source $env(LAYOUT_HOOKS)/eco_place.tcl
global_route -end_incremental
source $env(LAYOUT_HOOKS)/detailed_route.tcl

# repair on extracted wires, with the start cells kept as they are
source $env(LAYOUT_HOOKS)/routed_extraction.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set held [lmap name [dict keys $start_cells] {$block findInst $name}]
set held [lsearch -all -inline -not $held NULL]
foreach inst $held { $inst setDoNotTouch 1 }
source $env(LAYOUT_HOOKS)/routed_repair.tcl
foreach inst $held { $inst setDoNotTouch 0 }

# fill, and the start cells back to their own status
filler_placement $filler_cells
global_connect
dict for {name status} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}
check_placement -verbose

# Repair names its cells from a counter, and may give a new cell the name of a removed start cell,
# which would read as that cell moved.
foreach name $removed_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst rename eco_$name
        puts "eco: new cell $name renamed eco_$name"
    }
}

source $env(LAYOUT_HOOKS)/routed_extraction.tcl
read_sdc $env(SDC)
source $env(LAYOUT_HOOKS)/route_check.tcl
puts "eco: [llength [regexp -all -inline {violation type} [read [open $env(STAGE_OUT)/drc.rpt]]]] router violations"

write_def $env(STAGE_OUT)/$env(DESIGN_TOP).def
write_verilog $env(STAGE_OUT)/$env(DESIGN_TOP).v

report_clock_skew -scenes slow
report_clock_skew -scenes fast
source $env(FLOW_SCRIPTS)/report.tcl
