source $env(FLOW_SCRIPTS)/read_stage.tcl

# the shift inputs stay tied until the chains are stitched, and repair would give every flop a tie
# cell of its own
set_dont_touch [get_nets -quiet scan_tie_*]

source $env(FLOW_SCRIPTS)/version_ties.tcl

# electrical repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# version tie pairs stay where legalization put them
foreach wrapper [dict keys $version_pairs] {
    foreach side {high low} {
        [dict get $version_pairs $wrapper $side] setPlacementStatus FIRM
    }
}

# setup repair at the slow corner before the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_def $env(STAGE_OUT)/detail_place.def
write_verilog $env(STAGE_OUT)/detail_place.v

estimate_parasitics -placement
source $env(FLOW_SCRIPTS)/report.tcl
