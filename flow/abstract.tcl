set corner TT
source $env(FLOW_SCRIPTS)/corner_libs.tcl
read_def $env(STAGE_IN)

write_abstract_lef -bloat_occupied_layers $env(VIEW_LEF)

# M8 and M9 carry only the supply mesh, so the abstract blocks its straps there rather than the whole
# layer, which leaves the tracks between the straps free for the top's wires. A strap that is also a
# supply pin is left to the pin, so that the top can reach it.
set block [ord::get_db_block]
set units [$block getDefUnits]
proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::units} }
}

set pins {}
set straps [dict create M8 {} M9 {}]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] { lappend pins [list [[$box getTechLayer] getName] {*}[microns $box]] }
        }
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {![dict exists $straps $layer] || [list $layer {*}[microns $box]] in $pins} continue
            dict lappend straps $layer [microns $box]
        }
    }
}

set file [open $env(VIEW_LEF)]
set text [read $file]
close $file
dict for {layer rects} $straps {
    set lines [lmap rect [lsort -real -index 1 [lsort -real -index 0 [lsort -unique $rects]]] {
        format "     RECT  %g %g %g %g ;" {*}$rect
    }]
    set replacement ""
    if {[llength $lines]} { set replacement "\n    LAYER $layer ;\n[join $lines \n]" }
    if {![regsub "\n    LAYER $layer ;\n\[^\n\]*RECT\[^\n\]*" $text $replacement text]} {
        error "the abstract has no obstruction on $layer"
    }
    puts "abstract: [llength $lines] supply straps on $layer besides the pins"
}
set file [open $env(VIEW_LEF) w]
puts -nonewline $file $text
close $file
