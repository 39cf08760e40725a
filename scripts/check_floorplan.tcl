# PLACED_DEF=.. FLOORPLAN_DEF=.. SETTINGS=.. openroad -exit scripts/check_floorplan.tcl
set placed_def $env(PLACED_DEF)
set floorplan_def $env(FLOORPLAN_DEF)
set settings_file $env(SETTINGS)
set failures 0

proc report {verdict item text} {
    puts [format "%-4s %-22s %s" $verdict $item $text]
    if {$verdict eq "FAIL"} { incr ::failures }
}
proc check {condition item text} {
    set ok [uplevel 1 [list expr $condition]]
    report [expr {$ok ? "PASS" : "FAIL"}] $item $text
}

# targets of the specification
set target_utilization 54.0
set utilization_tolerance 0.5
set target_aspect 2.0
set frozen_outline {282.42 141.21}
set least_keepout 1.0
set target_channel 20.0
set channel_tolerance 2.0
set top_signal_layer M7
set target_chains 16
set target_balance 0.02
set target_slvt_share 0.25
set target_version_bits 32
set tie_pair_gap 1.0
set spare_share_range {0.01 0.02}
set spare_vts {R L}
set pin_targets {
    xb_*        top
    axi_*       left
    irq         left
    tap_*       left
    scan_*      left
    test_mode   left
    core_rst_n  left
    ctrl_rst_n  left
    ctrl_phase  left
    core_clk    bottom
}

# flow settings
namespace eval settings { source $::settings_file }

set platform [expr {[info exists env(PLATFORM_DIR)] ? $env(PLATFORM_DIR) : "$env(FLOW_HOME)/platforms/asap7"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} { read_lef $platform/lef/$macro.lef }

proc layer_number {name} { regsub {^M} $name {} }
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc box_microns {box} { lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value } }

# settings against the targets
check {abs($settings::core_utilization * 100 - $target_utilization) < 0.01} settings:utilization \
    "core_utilization $settings::core_utilization, target [expr {$target_utilization / 100}]"
check {abs($settings::core_aspect - $target_aspect) < 0.01} settings:aspect "core_aspect $settings::core_aspect"
check {$settings::core_outline eq $frozen_outline} settings:outline "core_outline {$settings::core_outline}, frozen {$frozen_outline}"
check {$settings::macro_halo >= $least_keepout} settings:keepout "macro_halo $settings::macro_halo um"
check {abs($settings::way_channel - $target_channel) <= $channel_tolerance} settings:channel "way_channel $settings::way_channel um"
foreach name {signal_layers clock_layers} {
    set top [lindex [split [set settings::$name] -] end]
    check {[layer_number $top] <= [layer_number $top_signal_layer]} settings:$name "[set settings::$name], top $top_signal_layer"
}
check {$settings::scan_chains == $target_chains} settings:scan_chains "scan_chains $settings::scan_chains"
check {$settings::scan_balance <= $target_balance} settings:scan_balance "scan_balance $settings::scan_balance"
check {$settings::spare_vt in $spare_vts} settings:spare_vt "spare_vt $settings::spare_vt, allowed $spare_vts"
foreach {pattern edge} $pin_targets {
    set given ""
    foreach {setting_edge patterns} $settings::pin_edges {
        foreach setting_pattern $patterns {
            if {[string match $setting_pattern [string map {* x} $pattern]] || $setting_pattern eq $pattern} { set given $setting_edge }
        }
    }
    check {$given eq $edge} settings:pins "$pattern on '$given', target $edge"
}

read_def $placed_def
set block [ord::get_db_block]
lassign [box_microns [$block getCoreArea]] core_lx core_ly core_ux core_uy

# Utilization counts the cells of the floorplan of the scan-inserted netlist, before placement adds
# buffers, over the core that its rows span. Spare cells are left out of the judged figure, because the
# outline was sized for the function's netlist and the spares only take a share of its free sites.
set area 0.0
set spare_area 0.0
set in_components 0
set row_box {}
set file [open $floorplan_def]
while {[gets $file line] >= 0} {
    if {[regexp {^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> site_name x y columns rows step_x step_y]} {
        foreach lib [[ord::get_db] getLibs] {
            set site [$lib findSite $site_name]
            if {$site ne "NULL"} break
        }
        set ux [expr {$x + ($columns - 1) * $step_x + [$site getWidth]}]
        set uy [expr {$y + ($rows - 1) * $step_y + [$site getHeight]}]
        if {$row_box eq ""} { set row_box [list $x $y $ux $uy] }
        lassign $row_box lx ly hx hy
        set row_box [list [expr {min($lx, $x)}] [expr {min($ly, $y)}] [expr {max($hx, $ux)}] [expr {max($hy, $uy)}]]
    }
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[string match spare_* $name]} {
            set spare_area [expr {$spare_area + $cell_area}]
        } else {
            set area [expr {$area + $cell_area}]
        }
    }
}
close $file
lassign [lmap value $row_box { microns $value }] row_lx row_ly row_ux row_uy
set core_width [expr {$row_ux - $row_lx}]
set core_height [expr {$row_uy - $row_ly}]
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
check {abs($utilization - $target_utilization) <= $utilization_tolerance} utilization \
    [format "%.2f%% of a %.2f x %.2f um core, target %.1f%%, spares aside (%.2f%% with them)" $utilization \
        $core_width $core_height $target_utilization [expr {$utilization + 100.0 * $spare_area / ($core_width * $core_height)}]]
check {abs($core_width / $core_height - $target_aspect) < 0.01} outline [format "width over height %.3f" [expr {$core_width / $core_height}]]
lassign $frozen_outline frozen_width frozen_height
check {abs($core_width - $frozen_width) < 0.01 && abs($core_height - $frozen_height) < 0.01} outline \
    [format "core %.2f x %.2f um, frozen %.2f x %.2f um" $core_width $core_height $frozen_width $frozen_height]

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set blockages [lmap blockage [$block getBlockages] { box_microns [$blockage getBBox] }]
foreach inst $macros {
    lassign [box_microns [$inst getBBox]] lx ly ux uy
    set covered 0
    foreach box $blockages {
        lassign $box blx bly bux buy
        if {$blx <= $lx - $least_keepout + 1e-3 && $bly <= max($ly - $least_keepout, $core_ly) + 1e-3
            && $bux >= $ux + $least_keepout - 1e-3 && $buy >= $uy + $least_keepout - 1e-3} { set covered 1 }
    }
    check {$covered} keepout "[$inst getName] has a keep-out of at least $least_keepout um"
}

set ways {}
set replacement ""
set payloads {}
foreach inst $macros {
    switch [[$inst getMaster] getName] {
        fakeram_256x128   { lappend ways $inst }
        fakeram7_256x32   { set replacement $inst }
        fakeregfile_64x64 { lappend payloads $inst }
    }
}
check {[llength $ways] == 8 && $replacement ne "" && [llength $payloads] == 3} macros \
    "[llength $ways] way, [expr {$replacement ne ""}] replacement and [llength $payloads] payload macros"
set row [lsort -real -index 0 [lmap inst [concat $ways [list $replacement]] { list [lindex [box_microns [$inst getBBox]] 0] $inst }]]
set order [lmap item $row { regsub {[./].*$} [[lindex $item 1] getName] {} }]
check {$order eq {u_dir0 u_dir1 u_dir2 u_dir3 u_repl u_tag0 u_tag1 u_tag2 u_tag3}} macro_row "west to east: $order"
foreach inst [concat $ways [list $replacement]] {
    set ly [lindex [box_microns [$inst getBBox]] 1]
    check {abs($ly - $core_ly) < 0.01} macro_row "[$inst getName] flush with the south edge ([format %.3f $ly] um)"
}
set way_top 0
foreach inst $ways { set way_top [expr {max($way_top, [lindex [box_microns [$inst getBBox]] 3])}] }
foreach inst $payloads {
    set ly [lindex [box_microns [$inst getBBox]] 1]
    check {$ly >= $way_top} macro_band "[$inst getName] in the north band ([format %.1f $ly] um)"
}
foreach {west east} [lmap item [lrange $row 0 3] {lindex $item 1}] {
    set west_orient [$west getOrient]
    set east_orient [$east getOrient]
    check {$west_orient in {MY R180} && $east_orient in {R0 MX}} macro_orientation \
        "[$west getName] $west_orient faces [$east getName] $east_orient"
    set channel [expr {[lindex [box_microns [$east getBBox]] 0] - [lindex [box_microns [$west getBBox]] 2]}]
    check {abs($channel - $target_channel) <= $channel_tolerance} macro_channel [format "%.2f um between %s and %s" $channel [$west getName] [$east getName]]
}
foreach {west east} [lmap item [lrange $row 5 8] {lindex $item 1}] {
    set west_orient [$west getOrient]
    set east_orient [$east getOrient]
    check {$west_orient in {MY R180} && $east_orient in {R0 MX}} macro_orientation \
        "[$west getName] $west_orient faces [$east getName] $east_orient"
    set channel [expr {[lindex [box_microns [$east getBBox]] 0] - [lindex [box_microns [$west getBBox]] 2]}]
    check {abs($channel - $target_channel) <= $channel_tolerance} macro_channel [format "%.2f um between %s and %s" $channel [$west getName] [$east getName]]
}

# pins
lassign [box_microns [$block getDieArea]] die_lx die_ly die_ux die_uy
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edge ""
    foreach {pattern target} $pin_targets {
        if {[string match $pattern $name]} { set edge $target; break }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_microns $box] lx ly ux uy
            set side [expr {$uy >= $die_uy - 0.01 ? "top" : $ly <= $die_ly + 0.01 ? "bottom" : $lx <= $die_lx + 0.01 ? "left" : "right"}]
            set layer [[$box getTechLayer] getName]
            if {$side ne $edge || [layer_number $layer] > [layer_number $top_signal_layer]} { lappend misplaced "$name ($side, $layer)" }
            if {$name eq "core_clk"} {
                check {$lx >= $die_lx + 0.9 * ($die_ux - $die_lx)} clock_pin [format "core_clk at x = %.2f of %.2f um" $lx $die_ux]
            }
        }
    }
    incr counted
}
check {[llength $misplaced] == 0} pins "$counted pins, misplaced: [lrange $misplaced 0 9]"

# scan chains of the placed design
# the nets that a net reaches through buffers and inverters, clock inverters too, which repair may put on a chain
proc scan_reach {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $nets
}
proc scan_next {net} {
    foreach reached [scan_reach $net] {
        foreach iterm [$reached getITerms] {
            set master [[$iterm getInst] getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDF* [$master getName]]} { return [$iterm getInst] }
            if {$pin eq "D" && [regexp {^D[HL]Lx} [$master getName]]} { return [$iterm getInst] }
        }
    }
    return ""
}
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set flops 0
    set reached_output 0
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        set inst [scan_next [$bterm getNet]]
        set seen {}
        while {$inst ne "" && ![dict exists $seen $inst]} {
            dict set seen $inst 1
            if {[string match SDF* [[$inst getMaster] getName]]} { incr flops }
            set out [expr {[$inst findITerm QN] ne "NULL" ? [$inst findITerm QN] : [$inst findITerm Q]}]
            set net [$out getNet]
            if {$net eq "NULL"} break
            foreach reached [scan_reach $net] {
                foreach port [$reached getBTerms] {
                    if {[string match scan_out* [$port getName]]} { set reached_output 1 }
                }
            }
            set inst [scan_next $net]
        }
    }
    lappend lengths [expr {$reached_output ? $flops : 0}]
}
set stitched [lsearch -all -inline -not $lengths 0]
if {[llength $stitched] == 0} {
    report FAIL scan_chains "not stitched: no scan_in port leads through scan flops to a scan_out port"
} else {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    check {[llength $stitched] == $target_chains} scan_chains "[llength $stitched] of $target_chains chains stitched, lengths $lengths"
    check {$shortest > 0 && ($longest - $shortest) <= $target_balance * $shortest} scan_balance \
        "longest $longest, shortest $shortest flops"
}

# threshold mix of the function's cells, and the spare cells apart
set cells 0
set slvt 0
set spares 0
set spare_ties 0
set spare_slvt 0
set spare_loose 0
set spare_groups [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set low_vt [string match *_ASAP7_75t_SL [$master getName]]
    if {[string match spare_* [$inst getName]]} {
        incr spares
        incr spare_ties [string match TIE* [$master getName]]
        incr spare_slvt $low_vt
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { incr spare_loose }
        dict set spare_groups [lindex [split [$inst getName] _] 1] 1
        continue
    }
    if {[$master getType] ne "CORE"} continue
    incr cells
    incr slvt $low_vt
}
check {$cells > 0 && $slvt <= $target_slvt_share * $cells} vt_share \
    [format "%d SLVT of %d standard cells (%.1f%%), spares aside" $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
lassign $spare_share_range least most
set spare_share [expr {$cells ? double($spares) / $cells : 0}]
check {$spare_share >= $least && $spare_share <= $most} spares \
    [format "%d spare cells (%d of them ties) in %d groups, %.2f%% of the standard cells, target %.0f%% to %.0f%%" \
        $spares $spare_ties [dict size $spare_groups] [expr {100.0 * $spare_share}] [expr {100.0 * $least}] [expr {100.0 * $most}]]
check {$spares > 0 && $spare_slvt == 0 && $spare_loose == 0} spares "$spares spare cells, $spare_slvt of them SLVT and $spare_loose not fixed"

# signal wires above the top signal layer, once routed
set file [open $placed_def]
set in_nets 0
set routed 0
set high {}
while {[gets $file line] >= 0} {
    if {[string match "NETS *" $line]} { set in_nets 1; continue }
    if {[string match "END NETS*" $line]} break
    if {!$in_nets} continue
    if {[regexp {ROUTED|NEW} $line]} { set routed 1 }
    foreach layer [regexp -all -inline {\mM[0-9]+\M} $line] {
        if {[layer_number $layer] > [layer_number $top_signal_layer]} { lappend high $layer }
    }
}
close $file
if {$routed} {
    check {[llength $high] == 0} signal_layers "[llength $high] signal wire segments above $top_signal_layer"
} else {
    report N/A signal_layers "not judged: the design has no signal wires yet"
}

# VERSION tie pairs, side by side and fixed once detailed placement has run
set version_pairs [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*u_version_bit)\.u_(high|low)$} [$inst getName] -> wrapper side]} {
        dict set version_pairs $wrapper $side $inst
    }
}
set complete 0
set fixed 0
set farthest 0.0
foreach wrapper [dict keys $version_pairs] {
    if {![dict exists $version_pairs $wrapper high] || ![dict exists $version_pairs $wrapper low]} continue
    incr complete
    set high [dict get $version_pairs $wrapper high]
    set low [dict get $version_pairs $wrapper low]
    if {[$high getPlacementStatus] in {FIRM LOCKED COVER} && [$low getPlacementStatus] in {FIRM LOCKED COVER}} { incr fixed }
    set high_box [$high getBBox]
    set low_box [$low getBBox]
    set dx [expr {max(0, max([$high_box xMin], [$low_box xMin]) - min([$high_box xMax], [$low_box xMax]))}]
    set dy [expr {max(0, max([$high_box yMin], [$low_box yMin]) - min([$high_box yMax], [$low_box yMax]))}]
    set gap [expr {($dx + $dy) / double([$block getDbUnitsPerMicron])}]
    if {$gap > $farthest} { set farthest $gap }
}
check {$complete == $target_version_bits} version_ties "$complete of $target_version_bits VERSION bits with both tie cells"
if {$routed || $fixed} {
    check {$fixed == $complete && $farthest <= $tie_pair_gap} version_pairs \
        [format "%d pairs fixed, widest gap between partners %.3f um" $fixed $farthest]
} else {
    report N/A version_pairs "not judged: the pairs are placed together in detailed placement"
}

puts "check_floorplan: $failures failures"
if {$failures} { exit 1 }
