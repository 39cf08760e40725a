source $env(FLOW_SCRIPTS)/settings.tcl
source $env(FLOW_SCRIPTS)/libs.tcl
source $env(FLOW_SCRIPTS)/scan_cells.tcl

read_verilog $env(NETLIST)
link_design $env(DESIGN_TOP)
read_sdc $env(SDC)
source $env(FLOW_SCRIPTS)/rc.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area of the scan-inserted netlist
proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
set candidates [scan_candidates $block]
foreach inst $candidates {
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    set cell_area [expr {$cell_area + [master_area $twin] - [master_area [$inst getMaster]]}]
}
set ties [expr {([llength $candidates] + $scan_ties_per_cell - 1) / $scan_ties_per_cell}]
set cell_area [expr {$cell_area + $ties * [master_area [$db findMaster $scan_tie_master]]}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set tap_area [master_area [$db findMaster $tap_master]]

# way macros in facing pairs along the south edge, the replacement macro in the middle of the row,
# payload macros in the north band; pins of every macro are on its west edge
proc place_macros {} {
    global block dbu way_channel payload_gap payload_raise macro_halo core
    lassign $core core_lx core_ly core_ux core_uy

    set ways {}
    set payloads {}
    set replacement {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        set master [[$inst getMaster] getName]
        switch -glob -- $master {
            fakeram_256x128   { lappend ways $inst }
            fakeram7_256x32   { set replacement $inst }
            fakeregfile_64x64 { lappend payloads $inst }
        }
    }
    foreach inst [concat $ways $payloads [list $replacement]] {
        $inst setPlacementStatus UNPLACED
    }
    set directory [lsearch -all -inline -glob -index 0 [lmap inst $ways {list [$inst getName] $inst}] *dir*]
    set tags [lsearch -all -inline -glob -index 0 [lmap inst $ways {list [$inst getName] $inst}] *tag*]
    set pairs {}
    foreach {a b} [concat $directory $tags] { lappend pairs [list [lindex $a 1] [lindex $b 1]] }

    set way_width [expr {double([[[lindex $ways 0] getMaster] getWidth]) / $dbu}]
    set way_height [expr {double([[[lindex $ways 0] getMaster] getHeight]) / $dbu}]
    set pair_width [expr {2 * $way_width + $way_channel}]
    set replacement_width [expr {double([[$replacement getMaster] getWidth]) / $dbu}]

    # five items in the row (two pairs, the replacement macro, two pairs) and six equal gaps
    set free [expr {($core_ux - $core_lx) - 4 * $pair_width - $replacement_width}]
    set gap [expr {$free / 6.0}]
    if {$gap < $macro_halo} {
        error "the macro row needs [format %.1f [expr {$core_ux - $core_lx - $free + 12 * $macro_halo}]] um, the core is [format %.1f [expr {$core_ux - $core_lx}]] um wide"
    }
    set x [expr {$core_lx + $gap}]
    set items [list [lindex $pairs 0] [lindex $pairs 1] $replacement [lindex $pairs 2] [lindex $pairs 3]]
    foreach item $items {
        if {[llength $item] == 2} {
            lassign $item west east
            place_macro -macro_name [$west getName] -location [list $x $core_ly] -orientation MY
            place_macro -macro_name [$east getName] -location [list [expr {$x + $way_width + $way_channel}] $core_ly] -orientation R0
            set x [expr {$x + $pair_width + $gap}]
        } else {
            place_macro -macro_name [$item getName] -location [list $x $core_ly] -orientation R0
            set x [expr {$x + $replacement_width + $gap}]
        }
    }

    # payload macros side by side at the east end of the north band, pins facing the pending table
    set payload_width [expr {double([[[lindex $payloads 0] getMaster] getWidth]) / $dbu}]
    set y [expr {$core_ly + $way_height + $payload_raise}]
    set x [expr {$core_ux - $gap - [llength $payloads] * ($payload_width + $payload_gap)}]
    foreach inst $payloads {
        place_macro -macro_name [$inst getName] -location [list [expr {$x + $payload_gap}] $y] -orientation R0
        set x [expr {$x + $payload_width + $payload_gap}]
    }
}

# the frozen outline, or a core that cells, taps and macros fill to the target share, twice as wide as tall
set tap_count 0
for {set pass 0} {$pass < 3} {incr pass} {
    if {[llength $core_outline] == 2} {
        lassign $core_outline width height
        set rows [expr {int(round($height / $row_height))}]
        set sites [expr {int(round($width / $site_width))}]
    } else {
        set total [expr {$cell_area + $macro_area + $tap_count * $tap_area}]
        set height [expr {sqrt($total / $core_utilization / $core_aspect)}]
        set rows [expr {int(round($height / $row_height))}]
        set sites [expr {int(round($core_aspect * $rows * $row_height / $site_width))}]
    }
    set core_width [expr {$sites * $site_width}]
    set core_height [expr {$rows * $row_height}]
    initialize_floorplan -site $site_name \
        -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
        -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
    source $platform/openRoad/make_tracks.tcl
    set core_rect [$block getCoreArea]
    set core [lmap value [list [$core_rect xMin] [$core_rect yMin] [$core_rect xMax] [$core_rect yMax]] {expr {double($value) / $dbu}}]
    place_macros
    tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
        -halo_width_x $macro_halo -halo_width_y $macro_halo
    set new_count [llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] TAPCELL*]]
    if {$new_count == $tap_count} break
    set tap_count $new_count
    foreach inst [$block getInsts] {
        if {[string match TAPCELL* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
lassign $core core_lx core_ly core_ux core_uy
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
puts [format "floorplan: core %.3f x %.3f um, %d rows, %d taps, utilization %.2f%%" \
    [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $rows $tap_count \
    [expr {100.0 * ($cell_area + $macro_area + $tap_count * $tap_area) / $core_area}]]

# keep-outs around every macro
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {int($macro_halo * $dbu)}]
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# pins
# The pins were placed at release 1.0 by edge, with the register access in the northwest beside the
# register block, the test access below it and the clock in the gap east of the macro row, and are
# frozen with the outline since then. Each signal pin is placed where the frozen list puts it.
set frozen_pins [open $env(FLOW_SCRIPTS)/pins_frozen.txt]
set placed_pins 0
while {[gets $frozen_pins line] >= 0} {
    if {[string match "#*" $line] || [string match "SIZE *" $line]} continue
    lassign [split $line] name direction use layer x0 y0 x1 y1
    if {$use in {POWER GROUND}} continue
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed_pins
}
close $frozen_pins
if {$placed_pins != [llength [all_inputs]] + [llength [all_outputs]]} {
    error "floorplan: $placed_pins frozen pins for [expr {[llength [all_inputs]] + [llength [all_outputs]]}] ports"
}

source $env(FLOW_SCRIPTS)/pdn.tcl
source $env(FLOW_SCRIPTS)/spares.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

write_def $env(STAGE_OUT)/floorplan.def
write_db $env(STAGE_OUT)/floorplan.odb
