source $env(FLOW_SCRIPTS)/read_stage.tcl

set dbu [$block getDbUnitsPerMicron]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# clock domains, traced from each clock pin back to the core clock port or the control clock gate
set ctrl_gate ""
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *ctrl_clock_gate.* [$inst getName]]} {
        set ctrl_gate $inst
    }
}
if {$ctrl_gate eq ""} { error "scan stitch: no control clock gate" }
set core_clock_net [[$block findBTerm core_clk] getNet]
set test_clock_net [[$block findBTerm tap_tck] getNet]
set domain_of_net [dict create]

proc clock_domain {net} {
    global ctrl_gate core_clock_net test_clock_net domain_of_net
    set start [$net getName]
    if {[dict exists $domain_of_net $start]} { return [dict get $domain_of_net $start] }
    set domain other
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $core_clock_net} { set domain core; break }
        if {$net eq $test_clock_net} { set domain tck; break }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {$inst eq $ctrl_gate} { set domain ctrl; break }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    dict set domain_of_net $start $domain
    return $domain
}

proc quoted {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc location {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc base_name {inst} {
    regsub {\$.*$} [plain_name $inst] {}
}

# scan flops
set flops {}
set skipped [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    if {[string match SDFL* $master]} { error "scan stitch: [$inst getName] is a falling-edge scan flop" }
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$domain eq "other"} { error "scan stitch: the clock of [$inst getName] reaches no known source" }
    if {$domain eq "tck" || [string match u_tap.* [$inst getName]]} {
        dict incr skipped $domain
        continue
    }
    lappend flops $inst
    set flop_domain($inst) $domain
}
dict for {domain count} $skipped { puts "scan stitch: $count scan flops on $domain left off the chains" }

# A synchronizer's first stage stays directly ahead of its second stage, so that
# it never ends a chain and its output feeds only that stage.
set by_base [dict create]
foreach inst $flops { dict set by_base [base_name $inst] $inst }
set second_stage {stage q stage_n reset_out_n}
set follower [dict create]
set seconds [dict create]
foreach inst $flops {
    if {[regexp {^(.*sync)\.(stage|stage_n)(\[\d+\])?$} [base_name $inst] -> prefix first bit]} {
        set second_name $prefix.[dict get $second_stage $first]$bit
        if {![dict exists $by_base $second_name]} { error "scan stitch: no second stage for [$inst getName]" }
        dict set follower $inst [dict get $by_base $second_name]
        dict set seconds [dict get $by_base $second_name] 1
    }
}
set units {}
foreach inst $flops {
    if {[dict exists $seconds $inst]} continue
    set members [list $inst]
    if {[dict exists $follower $inst]} { lappend members [dict get $follower $inst] }
    lappend units [concat [location $inst] [list $flop_domain($inst) $members]]
}
set flop_count [llength $flops]
puts "scan stitch: $flop_count flops, [llength $units] units"

# Chains are horizontal strips of equal flop count, sorted by y. Each strip runs
# east and back west in an even number of bands, so that both ends lie near the
# scan ports on the west edge.
set base [expr {$flop_count / $scan_chains}]
set extra [expr {$flop_count % $scan_chains}]
set strips {}
set strip {}
set filled 0
set target 0
set chain 0
foreach unit [lsort -real -index 1 $units] {
    if {$filled >= $target && $chain < $scan_chains} {
        if {$strip ne ""} { lappend strips $strip }
        set strip {}
        set target [expr {$target + $base + ($chain < $extra)}]
        incr chain
    }
    lappend strip $unit
    incr filled [llength [lindex $unit 3]]
}
lappend strips $strip

proc serpentine {units} {
    if {[llength $units] == 0} { return {} }
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, 1.0)}]
    set y_low [tcl::mathfunc::min {*}$ys]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - $y_low, 1.0)}]
    # wire grows as bands * width + count * band height / 3
    set bands 2
    set best Inf
    for {set k 2} {$k <= 64} {incr k 2} {
        set length [expr {$k * $width + [llength $units] * $height / $k / 3.0}]
        if {$length < $best} { set best $length; set bands $k }
    }
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set band [expr {min(int(($y - $y_low) / $height * $bands), $bands - 1)}]
        set along [expr {$band % 2 ? 2.0 * $width - ($x - $x_low) : $x - $x_low}]
        lappend keyed [list [expr {$band * 4.0 * $width + $along}] $unit]
    }
    lmap item [lsort -real -index 0 $keyed] {lindex $item 1}
}

# control flops go first in each strip, so a strip crosses domains at most once
set orders {}
foreach strip $strips {
    set order {}
    foreach domain {ctrl core} {
        set order [concat $order [serpentine [lsearch -all -inline -index 2 $strip $domain]]]
    }
    lappend orders $order
}

# stitch
proc output_net {inst pin name} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc place_at {inst x y} {
    global dbu
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

set old_ties [dict create]
set lockups 0
set descriptions {}
set lengths {}
set wires {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $in_net
    }
    set previous_net $in_net
    set previous ""
    set cells {}
    set chain_lockups 0
    set chain_wire 0.0
    set length 0
    set parity 0
    foreach unit [lindex $orders $chain] {
        lassign $unit x y domain members
        foreach inst $members {
            if {$previous ne "" && $flop_domain($previous) ne $domain} {
                # The lockup takes the launching flop's clock, so the bit is held until that clock falls.
                set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
                set latch_net [odb::dbNet_create $block scan_lockup_${lockups}_out]
                [$latch findITerm D] connect $previous_net
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm Q] connect $latch_net
                lassign [location $previous] px py
                place_at $latch [expr {($px + $x) / 2}] [expr {($py + $y) / 2}]
                lappend cells "{\"name\": [quoted scan_lockup_$lockups], \"kind\": \"lockup\", \"domain\": \"$flop_domain($previous)\", \"inverting\": 0, \"input_inverted\": $parity}"
                set previous_net $latch_net
                incr lockups
                incr chain_lockups
            }
            if {$previous ne ""} {
                lassign [location $previous] px py
                lassign [location $inst] cx cy
                set chain_wire [expr {$chain_wire + abs($cx - $px) + abs($cy - $py)}]
            }
            set scan_input [$inst findITerm SI]
            set old [$scan_input getNet]
            if {$old ne "NULL"} {
                $scan_input disconnect
                dict set old_ties [$old getName] $old
            }
            $scan_input connect $previous_net
            lappend cells "{\"name\": [quoted [plain_name $inst]], \"kind\": \"flop\", \"domain\": \"$domain\", \"inverting\": 1, \"input_inverted\": $parity}"
            set parity [expr {!$parity}]
            incr length
            set previous $inst
            set previous_net [output_net $inst QN scan_chain_${chain}_$length]
        }
    }

    # the tail drives scan_out in place of the constant from synthesis
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_bterm getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                set net [$input getNet]
                if {[$input isInputSignal] && $net ne "NULL"} { dict set old_ties [$net getName] $net }
            }
            odb::dbInst_destroy $driver
        }
    }
    $out_bterm disconnect
    odb::dbNet_destroy $out_net
    $out_bterm connect $previous_net

    lappend lengths $length
    lappend wires $chain_wire
    lappend descriptions [join [list \
        "  {\"name\": \"chain$chain\", \"scan_in\": \"scan_in\[$chain\]\", \"scan_out\": \"scan_out\[$chain\]\"," \
        "   \"length\": $length, \"lockups\": $chain_lockups, \"inverting\": $parity," \
        "   \"cells\": \[\n    [join $cells ",\n    "]\n   \]}"] \n]
}

# constants that fed shift data or scan_out and now drive nothing
set removed 0
dict for {name net} $old_ties {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    # spare tie cells stay, whatever they drive
    if {[llength [lsearch -all -glob [lmap driver $drivers {$driver getName}] spare_*]]} continue
    if {[llength [lsearch -all -inline -not -regexp [lmap driver $drivers {[$driver getMaster] getName}] {^TIE}]]} continue
    foreach driver $drivers {
        odb::dbInst_destroy $driver
        incr removed
    }
    odb::dbNet_destroy $net
}
puts "scan stitch: $removed tie cells removed"

# scan_en buffer tree: loads are split across the longer side of their box into
# groups that one buffer drives, and the buffers in turn the same way
proc split_groups {items groups} {
    if {$groups <= 1} { return [list $items] }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set first [expr {$groups / 2}]
    set cut [expr {int(round(double([llength $sorted]) * $first / $groups))}]
    concat [split_groups [lrange $sorted 0 $cut-1] $first] [split_groups [lrange $sorted $cut end] [expr {$groups - $first}]]
}

# Placement may have left repeaters on scan_en. They are traced through to the
# scan and clock gate pins and removed, and the tree is built anew from those pins.
set enable_net [[$block findBTerm scan_en] getNet]
set items {}
set repeaters {}
set pending [list [list $enable_net 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            lappend repeaters $inst
            lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
        } elseif {$inverted} {
            error "scan stitch: [$inst getName] sees scan_en inverted"
        } else {
            lappend items [concat [location $inst] [list $iterm]]
        }
    }
}
foreach item $items { [lindex $item 2] disconnect }
foreach inst $repeaters {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "scan stitch: [llength $repeaters] repeaters removed from scan_en"
set enable_loads [llength $items]
set level 0
set buffers 0
set tree_limits {24 BUFx4f_ASAP7_75t_R 12 BUFx8_ASAP7_75t_R 12 BUFx12f_ASAP7_75t_R}
while {[llength $items] > 12} {
    lassign [lrange $tree_limits [expr {2 * min($level, 2)}] end] limit master_name
    set master [$db findMaster $master_name]
    set next {}
    foreach group [split_groups $items [expr {([llength $items] + $limit - 1) / $limit}]] {
        set buffer [odb::dbInst_create $block $master scan_enable_buffer_$buffers]
        set net [odb::dbNet_create $block scan_enable_$buffers]
        [$buffer findITerm Y] connect $net
        set sum_x 0.0
        set sum_y 0.0
        foreach item $group {
            lassign $item x y iterm
            $iterm connect $net
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        # placed on the load nearest the centroid, which is a legal spot away from the macros
        set cx [expr {$sum_x / [llength $group]}]
        set cy [expr {$sum_y / [llength $group]}]
        set nearest [lindex [lsort -real -index 0 [lmap item $group {
            list [expr {abs([lindex $item 0] - $cx) + abs([lindex $item 1] - $cy)}] [lindex $item 0] [lindex $item 1]
        }]] 0]
        place_at $buffer [lindex $nearest 1] [lindex $nearest 2]
        set input [$buffer findITerm A]
        lappend next [list [lindex $nearest 1] [lindex $nearest 2] $input]
        incr buffers
    }
    set items $next
    incr level
}

# A strong root beside the port drives the top of the tree, so that the port's own driver sees one
# load. A weak repair buffer there left the top buffers' inputs at 380 ps of slew.
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core_box [$block getCoreArea]
set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] scan_enable_root]
set root_net [odb::dbNet_create $block scan_enable_top]
[$root findITerm Y] connect $root_net
foreach item $items { [lindex $item 2] connect $root_net }
[$root findITerm A] connect $enable_net
place_at $root [expr {double([$core_box xMin]) / $dbu + 2.0}] [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
incr buffers
incr level
puts "scan stitch: scan_en drives $enable_loads pins through $buffers buffers in $level levels"

# balance
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan stitch: chain lengths $lengths"
puts "scan stitch: $scan_chains chains of $shortest to $longest flops, $lockups lockup latches"
puts [format "scan stitch: %.0f um of shift wire between flops, %.0f um in the longest chain" \
    [expr [join $wires +]] [tcl::mathfunc::max {*}$wires]]
if {$longest > $shortest * (1.0 + $scan_balance)} {
    error "scan stitch: chains differ by more than [expr {100 * $scan_balance}]%"
}

set chains_file [open $env(STAGE_OUT)/chains.json w]
puts $chains_file "{\"design\": [quoted [$block getName]], \"shift_clock\": \"core_clk\", \"scan_enable\": \"scan_en\","
puts $chains_file " \"test_mode\": \"test_mode\", \"flops\": $flop_count, \"chains\": \["
puts $chains_file "[join $descriptions ",\n"]\n\]}"
close $chains_file

global_connect
write_def $env(STAGE_OUT)/scan_stitch.def
write_verilog $env(STAGE_OUT)/scan_stitch.v
