# floorplan
set core_utilization 0.60
set core_aspect 2.0
set core_outline {300.24 150.12}
set core_margin 2.16
set site_name asap7sc7p5t

# macros
set way_channel 20.0
set macro_halo 1.5
set payload_gap 4.0
set payload_raise 6.0

# rows and taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# spare cells
set spare_vt SL

# pins
set pin_edges {
    left   {xb_*}
    left   {axi_* irq tap_* scan_* test_mode core_rst_n ctrl_rst_n ctrl_phase}
    bottom {core_clk}
}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing
set signal_layers M1-M8
set clock_layers M2-M7

# scan
set scan_tie_master TIELOx1_ASAP7_75t_R
set scan_ties_per_cell 32
set scan_chains 12
set scan_balance 0.02

# timing repair
set setup_margin 0.0
set hold_margin 0.0
set place_density 0.62
