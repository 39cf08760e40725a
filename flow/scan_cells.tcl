# registers that take a scan flop, and the flop they take

# scan twin in the same Vt
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> edge size vt]} {
        return SDF${edge}x${size}_ASAP7_75t_$vt
    }
    return ""
}

# the port that clocks an instance, traced back through clock gates, buffers and inverters
proc clock_port {inst} {
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} { set net [$iterm getNet] }
    }
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set inputs [lsearch -all -inline -not -exact [lmap iterm [$driver getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : ""}
        }] ""]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    return ""
}

# registers on tck are the test access itself and stay off the chains
proc scan_candidates {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[scan_twin [[$inst getMaster] getName]] eq ""} continue
        if {[clock_port $inst] eq "tap_tck"} continue
        lappend found $inst
    }
    return $found
}
