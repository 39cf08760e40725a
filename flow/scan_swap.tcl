source $env(FLOW_SCRIPTS)/read_stage.tcl
source $env(FLOW_SCRIPTS)/scan_cells.tcl

set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster $scan_tie_master]

# swap every plain flop for its scan twin; shift data stays tied low until the chains are stitched
set swapped 0
set tie_net NULL
foreach inst [scan_candidates $block] {
    set name [$inst getName]
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    if {$swapped % $scan_ties_per_cell == 0} {
        set tie [odb::dbInst_create $block $tie_master scan_tie_[expr {$swapped / $scan_ties_per_cell}]]
        set tie_net [odb::dbNet_create $block scan_tie_[expr {$swapped / $scan_ties_per_cell}]]
        [$tie findITerm L] connect $tie_net
    }
    [$inst findITerm SI] connect $tie_net
    incr swapped
}
puts "scan: $swapped flops swapped"

# every clock gate opens in shift
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set old [$test_enable getNet]
    if {$old eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set driver [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
    }
}
puts "scan: $gates clock gates opened by scan_en"

global_connect
write_def $env(STAGE_OUT)/scan.def
write_verilog $env(STAGE_OUT)/scan.v
