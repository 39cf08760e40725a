package require json

proc read_chains {path} {
    set file [open $path]
    set chains [dict get [json::json2dict [read $file]] chains]
    close $file
    return $chains
}

proc write_parameters {chains_path netlist_path output_path} {
    set chains [read_chains $chains_path]
    set on_chains [dict create]
    foreach chain $chains {
        foreach cell [dict get $chain cells] { dict set on_chains [dict get $cell name] 1 }
    }

    # every scan flop of the netlist must be on a chain
    set file [open $netlist_path]
    set text [read $file]
    close $file
    set missing {}
    set scan_flops 0
    foreach {match name} [regexp -all -inline -line {^\s*SDF\w+\s+\\?(\S+)} $text] {
        incr scan_flops
        if {![dict exists $on_chains $name]} { lappend missing $name }
    }
    if {[llength $missing]} {
        error "[llength $missing] scan flops of $netlist_path are on no chain: [lrange $missing 0 4]"
    }
    puts "$scan_flops scan flops in $netlist_path, all on chains"

    set lengths {}
    set inverting {}
    set lockups {}
    foreach chain $chains {
        set flops 0
        set parity 0
        foreach cell [dict get $chain cells] {
            if {[dict get $cell input_inverted] != $parity} {
                error "[dict get $chain name]: [dict get $cell name] has the wrong input polarity"
            }
            set parity [expr {$parity ^ [dict get $cell inverting]}]
            if {[dict get $cell kind] eq "flop"} { incr flops }
        }
        if {$flops != [dict get $chain length]} {
            error "[dict get $chain name]: length [dict get $chain length] but $flops flops"
        }
        if {$parity != [dict get $chain inverting]} { error "[dict get $chain name]: wrong parity" }
        if {![regexp {^scan_in\[(\d+)\]$} [dict get $chain scan_in] -> index] || $index != [llength $lengths]} {
            error "[dict get $chain name] does not start at scan_in\[[llength $lengths]\]"
        }
        lappend lengths [dict get $chain length]
        lappend inverting $parity
        lappend lockups [dict get $chain lockups]
    }
    set file [open $output_path w]
    puts $file "localparam int CHAINS = [llength $chains];"
    puts $file "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
    puts $file "localparam bit CHAIN_INVERTING \[CHAINS\] = '{[join $inverting {, }]};"
    puts $file "localparam int CHAIN_LOCKUPS \[CHAINS\] = '{[join $lockups {, }]};"
    close $file
}

# ties the shift input of the middle flop of one chain low
proc break_link {chains_path netlist_path output_path chain_index} {
    set chain [lindex [read_chains $chains_path] $chain_index]
    set flops [lmap cell [dict get $chain cells] {
        if {[dict get $cell kind] ne "flop"} continue
        dict get $cell name
    }]
    set name [lindex $flops [expr {[llength $flops] / 2}]]
    set file [open $netlist_path]
    set text [read $file]
    close $file
    set start [string first "\\$name " $text]
    if {$start < 0} { error "$name is not in $netlist_path" }
    if {![regexp -start $start -indices {\.SI\(([^()]*)\)} $text -> net]} { error "$name has no SI pin" }
    set text [string replace $text {*}$net "1'b0"]
    set file [open $output_path w]
    puts -nonewline $file $text
    close $file
    puts "scan link into $name of chain $chain_index tied low"
}

# a load that sets every flop, and the chain places of the registers that the reset capture checks
proc write_reset_cells {chains_path registers_path output_path} {
    set chains [read_chains $chains_path]
    set longest 0
    foreach chain $chains {
        set longest [expr {max($longest, [dict get $chain length])}]
    }

    # A bit applied at shift step t ends in flop longest - 1 - t, and the flop holds the
    # complement of the applied bit when its input is inverted.
    set loads {}
    set places [dict create]
    foreach chain $chains {
        set index [llength $loads]
        set length [dict get $chain length]
        set load [lrepeat $longest 0]
        set flop 0
        foreach cell [dict get $chain cells] {
            if {[dict get $cell kind] ne "flop"} continue
            set inverted [dict get $cell input_inverted]
            lset load [expr {$longest - 1 - $flop}] [expr {1 ^ $inverted}]
            regsub {\$.*} [dict get $cell name] {} register_bit
            dict set places $register_bit [list $index [expr {$length - 1 - $flop}] \
                [expr {$inverted ^ [dict get $chain inverting]}]]
            incr flop
        }
        lappend loads "${longest}'b[join [lreverse $load] {}]"
    }

    set file [open $registers_path]
    set names {}
    set widths {}
    set reset_values {}
    set release_values {}
    set checks {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} continue
        lassign $line name bits reset_value release_value
        set register [llength $names]
        for {set bit 0} {$bit < $bits} {incr bit} {
            set register_bit [expr {$bits == 1 ? $name : "$name\[$bit\]"}]
            if {![dict exists $places $register_bit]} { error "$register_bit is on no chain of $chains_path" }
            lappend checks [list $register $bit {*}[dict get $places $register_bit]]
        }
        lappend names "\"$name\""
        lappend widths $bits
        lappend reset_values [format "64'h%x" [expr {$reset_value}]]
        lappend release_values [format "64'h%x" [expr {$release_value}]]
    }
    close $file

    set file [open $output_path w]
    puts $file "localparam int LONGEST = $longest;"
    puts $file "localparam bit \[LONGEST-1:0\] CHAIN_LOAD \[CHAINS\] = '{[join $loads {, }]};"
    puts $file "localparam int REGISTERS = [llength $names];"
    puts $file "localparam string REGISTER_NAME \[REGISTERS\] = '{[join $names {, }]};"
    puts $file "localparam int REGISTER_BITS \[REGISTERS\] = '{[join $widths {, }]};"
    puts $file "localparam logic \[63:0\] REGISTER_RESET \[REGISTERS\] = '{[join $reset_values {, }]};"
    puts $file "localparam logic \[63:0\] REGISTER_RELEASE \[REGISTERS\] = '{[join $release_values {, }]};"
    puts $file "localparam int CHECKED = [llength $checks];"
    foreach {field position} {REGISTER 0 BIT 1 CHAIN 2 STEP 3} {
        puts $file "localparam int CHECK_$field \[CHECKED\] = '{[join [lmap check $checks {lindex $check $position}] {, }]};"
    }
    puts $file "localparam bit CHECK_FLIP \[CHECKED\] = '{[join [lmap check $checks {lindex $check 4}] {, }]};"
    close $file
    puts "[llength $checks] flops of [llength $names] registers placed on the chains"
}

switch [lindex $argv 0] {
    parameters { write_parameters {*}[lrange $argv 1 end] }
    break      { break_link {*}[lrange $argv 1 end] }
    reset      { write_reset_cells {*}[lrange $argv 1 end] }
    default    { error "usage: scan_chains.tcl parameters CHAINS NETLIST SVH | break CHAINS NETLIST OUTPUT CHAIN | reset CHAINS REGISTERS SVH" }
}
