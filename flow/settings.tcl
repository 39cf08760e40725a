# floorplan
set core_utilization 0.54
set core_aspect 2.0
# outline frozen with the RTL, from the first two settings
set core_outline {282.42 141.21}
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
set spare_group {INVx1 3 BUFx2 1 BUFx4 1 NAND2xp5 2 NOR2xp33 2 AOI22xp5 1 OAI22xp5 1 AO22x1 1 AO32x1 1 OA332x1 1 XOR2xp5 1}
set spare_vt R
# inputs of the OR-type gates go to the group's TIEHI, all others to its TIELO, so both ties have loads
set spare_tied_high {NOR2xp33 OAI22xp5 OA332x1}
set spare_pitch {28.0 24.0}
set spare_reach 3.0
# die coordinates in um, from the registers of each unit in a placed layout; the first box that
# holds a point names its unit
set spare_regions {
    u_regs              {0 80 60 130}
    u_core.u_resp       {60 118 95 145}
    u_core.u_complete   {60 110 140 145}
    u_core.u_pending    {85 88 232 145}
    u_core.u_out_port   {60 95 110 130}
    u_core.u_out_port   {130 40 160 90}
    u_core.u_out_port   {230 55 260 95}
}

# pins
set pin_edges {
    top    {xb_*}
    left   {axi_* irq tap_* scan_* test_mode core_rst_n ctrl_rst_n ctrl_phase}
    bottom {core_clk}
}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing
set signal_layers M1-M7
set clock_layers M2-M7

# scan
set scan_tie_master TIELOx1_ASAP7_75t_R
set scan_ties_per_cell 32
set scan_chains 16
set scan_balance 0.02

# timing repair
set setup_margin 0.0
set hold_margin 0.0
set reset_hold_margin 15.0
set place_density 0.62
set area_per_period 10

# clock tree
set clock_buffers {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 30
set trunk_layers M6-M7
set trunk_span 50.0
set macro_clock_sizes {BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set way_clock_advance 40
set macro_neighbourhood 30.0

# routing and fill
set route_time_limit 2400
# Places where the router may put no VIA12, as an instance, its pin and a box in um. The first release
# 1.5 route landed two VIA12s and an M1 jog on pin A1 of _090396_ across the V0 inside the cell, so that
# the M1 around that V0 became wider than the V0 (rule V0.M1.AUX.3 of the sign-off deck). Release 1.4
# had the same on another cell.
set via12_keepouts {{_090396_ A1 {139.59 116.20 139.645 116.27}}}
set filler_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
