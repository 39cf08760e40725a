# SDC=.. NETLIST=.. PLATFORM_DIR=.. openroad -exit scripts/check_sdc.tcl
set file [open $env(SDC)]
set text [read $file]
close $file

# the hand-off's constraints must read without any file of the project or of the sign-off tools
foreach {pattern fault} {
    {(^|\n)\s*source\s} "sources another file"
    {(^|\n)\s*package\s+require\s} "loads a package"
    {\$env\(|/opt/} "names a path or variable of this machine"
} {
    if {[regexp $pattern $text]} {
        puts "SDC FAIL: $env(SDC) $fault"
        exit 1
    }
}

set corner SS
source flow/corner_libs.tcl
read_verilog $env(NETLIST)
link_design [file rootname [file tail $env(NETLIST)]]

# the capture runs its body in a procedure of its own and hands back an error as its result
set error [with_output_to_variable messages [list read_sdc $env(SDC)]]
if {$error ne ""} {
    puts $messages
    puts "SDC FAIL: $env(SDC) stops with: $error"
    exit 1
}
set faults [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR}]
if {[llength $faults]} {
    puts [join $faults \n]
    puts "SDC FAIL: $env(SDC) gives [llength $faults] warnings"
    exit 1
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {![llength $clocks]} {
    puts "SDC FAIL: $env(SDC) defines no clock"
    exit 1
}
set cases [llength [regexp -all -inline {set_case_analysis} $text]]
puts "SDC PASS: $env(SDC) reads alone with $env(NETLIST): clocks $clocks, $cases ports under case analysis"
