# Each VERSION bit has a tie-high and a tie-low cell, one driving the bit and one left open for a metal
# change. The open cell drives nothing and would be placed by density alone, so it is put beside its
# partner here and both are fixed once legal.
set version_pairs [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*u_version_bit)\.u_(high|low)$} [$inst getName] -> wrapper side]} {
        dict set version_pairs $wrapper $side $inst
    }
}

# the open cell keeps a net of its own pin alone
proc tie_loads {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        }
    }
    return 0
}

foreach wrapper [dict keys $version_pairs] {
    set high [dict get $version_pairs $wrapper high]
    set low [dict get $version_pairs $wrapper low]
    if {[tie_loads $high] > 0} {
        set driver $high
        set open $low
    } else {
        set driver $low
        set open $high
    }
    lassign [$driver getLocation] x y
    $open setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    $open setOrient [$driver getOrient]
    $open setPlacementStatus PLACED
}
puts "version ties: [dict size $version_pairs] pairs placed together"
