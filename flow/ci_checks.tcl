source $env(FLOW_SCRIPTS)/settings.tcl
source $env(FLOW_SCRIPTS)/libs.tcl
read_def $env(STAGE_IN)
source $env(FLOW_SCRIPTS)/supplies.tcl
source $env(FLOW_SCRIPTS)/rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints that name nothing
sta::redirect_string_begin
read_sdc $env(SDC)
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages \n] {
    if {[regexp {not found|does nothing|[Ee]rror} $line]} { lappend failures "constraints: $line" }
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
foreach line [split $unconstrained \n] {
    if {[regexp {^\s+(\S+)$} $line -> endpoint]} { lappend failures "unconstrained endpoint: $endpoint" }
}

if {![string match */func.sdc $env(SDC)]} {
    foreach failure $failures { puts "FAIL $failure" }
    puts "ci checks, [file rootname [file tail $env(SDC)]]: [llength $failures] failures"
    exit [expr {[llength $failures] > 0}]
}

# macros inside the core, fixed, on the grid and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# every supply pin on its net, and each grid whole
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 20} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
        }
    }
}
if {$open_supplies > 20} { lappend failures "[expr {$open_supplies - 20}] more supply pins are not connected" }
# cells are legalized in this session only, so that the rails reach them
detailed_placement
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "grid $net: $message" }
}

foreach failure $failures { puts "FAIL $failure" }
puts "ci checks, func: [llength $failures] failures, [llength $macros] macros"
if {[llength $failures]} { exit 1 }
