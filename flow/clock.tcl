# the kit's clock wire resistance is that of the lowest layers, and the tree is mostly on M5
set_wire_rc -clock -layer M5

# clock cells in SLVT, whatever size the tree builder and repairs choose
set_dont_use [get_lib_cells {*/ICG*_ASAP7_75t_R */ICG*_ASAP7_75t_L}]

# Trunks are the nets of the core tree that drive only clock buffers and span more than trunk_span.
# They are routed on the upper layers, whose resistance is lower. The setting is not kept in the DEF,
# so every stage after the tree sets it again.
proc route_clock_trunks {} {
    global block trunk_span trunk_layers
    set dbu [$block getDbUnitsPerMicron]
    set pending [list [[$block findBTerm core_clk] getNet]]
    set trunks {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set buffers {}
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend buffers [[[$iterm getInst] findITerm Y] getNet]
            } else {
                incr sinks
            }
        }
        if {$sinks > 0} continue
        set box [$net getTermBBox]
        if {double([$box dx] + [$box dy]) / $dbu > $trunk_span} { lappend trunks [$net getName] }
        lappend pending {*}$buffers
    }
    source $::env(LAYOUT_HOOKS)/trunk_layers.tcl
    puts "clock trunks: [llength $trunks] nets on $trunk_layers"
}
