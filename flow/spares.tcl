# free stretches of each row, in sites, between taps and macro keep-outs
set site_dbu [$site getWidth]
set row_list {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set taken {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMax] <= $y || [$box yMin] >= $y + [$site getHeight]} continue
        lappend taken [list [$box xMin] [$box xMax]]
    }
    lappend row_list [list $y $x [expr {$x + [$row getSiteCount] * $site_dbu}] [$row getOrient] $taken]
}
set row_index [dict create]
foreach item $row_list { dict lappend row_index [lindex $item 0] $item }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set rows_here [dict get $row_index [$box yMin]]
    dict set row_index [$box yMin] [lmap item $rows_here {
        lset item 4 [concat [lindex $item 4] [list [list [$box xMin] [$box xMax]]]]
    }]
}

# the place nearest a point (dbu) where a group of the given width fits, within a few rows
proc spare_place {x y width} {
    global row_index site_dbu spare_reach dbu
    set best {}
    set reach [expr {int($spare_reach * $dbu)}]
    dict for {row_y rows_here} $row_index {
        if {abs($row_y - $y) > $reach} continue
        foreach item $rows_here {
            lassign $item row_y row_lx row_ux orient taken
            set edge $row_lx
            foreach span [concat [lsort -integer -index 0 $taken] [list [list $row_ux $row_ux]]] {
                lassign $span lx ux
                set left [expr {$edge + ($site_dbu - ($edge - $row_lx) % $site_dbu) % $site_dbu}]
                set right [expr {min($lx, $row_ux) - $width}]
                if {$right >= $left} {
                    set want [expr {min(max($x - $width / 2, $left), $right)}]
                    set at [expr {$row_lx + (($want - $row_lx) / $site_dbu) * $site_dbu}]
                    if {$at < $left} { incr at $site_dbu }
                    if {$at <= $right} {
                        set distance [expr {abs($at + $width / 2 - $x) + abs($row_y - $y)}]
                        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $at $row_y $orient] }
                    }
                }
                set edge [expr {max($edge, $ux)}]
            }
        }
    }
    if {$best eq "" || [lindex $best 0] > $reach} { return {} }
    lrange $best 1 end
}

proc spare_taken {row_y lx ux} {
    global row_index
    dict set row_index $row_y [lmap item [dict get $row_index $row_y] {
        if {$lx >= [lindex $item 1] && $ux <= [lindex $item 2]} {
            lset item 4 [concat [lindex $item 4] [list [list $lx $ux]]]
        }
        set item
    }]
}

# one group's cells, tie cells in the middle so that the tie nets stay short
set members {}
dict for {base count} $spare_group {
    for {set k 0} {$k < $count} {incr k} { lappend members $base }
}
set half [expr {[llength $members] / 2}]
set members [concat [lrange $members 0 $half-1] {TIELOx1 TIEHIx1} [lrange $members $half end]]
set group_width 0
foreach base $members {
    incr group_width [[$db findMaster ${base}_ASAP7_75t_$spare_vt] getWidth]
}

# Lattice rows are half a pitch apart, each offset a quarter pitch from the one below. Every other row
# is kept only inside the regions, which doubles the density there.
lassign $spare_pitch pitch_x pitch_y
set points {}
set line 0
for {set y [expr {$core_ly + $pitch_y / 2}]} {$y < $core_uy} {set y [expr {$y + $pitch_y / 2}]} {
    set dense [expr {$line % 2}]
    set x [expr {$core_lx + $pitch_x / 2 + ($line % 4) * $pitch_x / 4}]
    for {} {$x < $core_ux} {set x [expr {$x + $pitch_x}]} {
        set region ""
        foreach {name box} $spare_regions {
            lassign $box lx ly ux uy
            if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} { set region $name; break }
        }
        if {$dense && $region eq ""} continue
        lappend points [list $x $y $region]
    }
    incr line
}

# groups, fixed on their sites, every input on the group's own tie cells
set groups 0
set region_groups [dict create]
foreach point $points {
    lassign $point x y region
    set inside 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} { set inside 1 }
    }
    if {$inside} continue
    set place [spare_place [expr {int($x * $dbu)}] [expr {int($y * $dbu)}] $group_width]
    if {$place eq ""} continue
    lassign $place at row_y orient
    spare_taken $row_y $at [expr {$at + $group_width}]

    set low [odb::dbNet_create $block spare_${groups}_low]
    set high [odb::dbNet_create $block spare_${groups}_high]
    set kinds [dict create]
    foreach base $members {
        set master [$db findMaster ${base}_ASAP7_75t_$spare_vt]
        dict incr kinds $base
        set inst [odb::dbInst_create $block $master spare_${groups}_[string tolower $base]_[dict get $kinds $base]]
        $inst setOrient $orient
        $inst setLocation $at $row_y
        $inst setPlacementStatus FIRM
        incr at [$master getWidth]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} continue
            if {[$mterm getIoType] eq "INPUT"} {
                $iterm connect [expr {$base in $spare_tied_high ? $high : $low}]
            } elseif {$base eq "TIELOx1"} {
                $iterm connect $low
            } elseif {$base eq "TIEHIx1"} {
                $iterm connect $high
            }
        }
    }
    incr groups
    dict incr region_groups [expr {$region eq "" ? "elsewhere" : $region}]
}
global_connect
puts "spares: $groups groups of [llength $members] cells, [expr {$groups * [llength $members]}] cells"
dict for {region count} $region_groups { puts "spares: $count groups in $region" }
