# FLOORPLAN
set target_utilization 56.0           ;# percent of the core, scan netlist cells plus macros
set die_aspect 1.4                    ;# width to height of the die
set macro_halo 10.0                   ;# hard keep-out on a macro's exposed sides, um
set pin_edge_halo 4.0                 ;# hard keep-out in front of the pin edge, um
set hold_strip_depth 30.0             ;# strip in front of the pin edge kept open for hold cells, um
set hold_strip_density 50             ;# highest cell density in that strip, percent

# PINS
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set west_pins {chip_data[*] chip_valid chip_slot}
set east_pins {eq_valid eq_user[*] eq_i[*] eq_q[*] eq_slot}
set north_pins {clk_core clk_cfg rst_core_n rst_cfg_n cfg_* scan_en scan_mode scan_in[*] scan_out[*]}

# POWER GRID
set rail_layer Metal1
set strap_layer_horizontal Metal5
set strap_layer_vertical TopMetal1    ;# also the block's supply pins

# PLACEMENT
set place_density 0.62

# SCAN
set scan_chains 8
set placement_setup_margin 1.0       ;# ns, setup repair after placement
set scan_core_chains 7                ;# chains 0 to 6 on clk_core, the last on clk_cfg

# SPARE CELLS
# A group of spares stands within about half a pitch of any place in the
# core, and closer where a change is likeliest. Units are found by the names
# of their registers, a lane at a time.
set spare_pitch 240                   ;# um, over the whole core
set spare_dense_pitch 150             ;# um, over the units below
set spare_tie_fanout 8                ;# the Liberty fanout limit
set spare_mix {sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_a21oi_1 1 sg13g2_inv_2 2 sg13g2_mux2_2 1
  sg13g2_xor2_1 1 sg13g2_buf_2 1 sg13g2_dfrbp_1 1}
set spare_units {
  "lane %"        {^u_fir\.gen_lane\[(\d+)\]\.}
  scheduler       {^u_scheduler\.}
  "register port" {^(u_registers\.|u_cfg_port\.|cfg_rdata\[|core_payload_|core_read_data\[)}
  "output stage"  {^(u_output\.|eq_[iq]\[|lane_[iq]\[)}
}

# CLOCK TREE
set cts_cluster_size 8                ;# the Liberty fanout limit
set cts_cluster_diameter 60           ;# um
set cts_buffer_distance 100           ;# um between trunk buffers
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_sink_buffer sg13g2_buf_8

# REPAIR
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set setup_margin 0.2                  ;# ns, held until extraction
set hold_margin 0.1                   ;# ns, at both corners
set slew_margin 20                    ;# percent, the SRAM inputs allow 0.6 ns

# ROUTING
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set macro_blocked_layers {Metal2 Metal3 Metal4}  ;# over an SRAM but for its pin edge
set macro_covered_layers {Metal5}     ;# over the whole SRAM, so signals cross on TopMetal1
set macro_pin_strip 10.0              ;# um along the pin edge left open
set route_slew_margin 40              ;# percent, repair on global routes
set route_cap_margin 30               ;# percent, covers the 12 % of maximum RC
set sram_slew_limit 0.5952            ;# ns, SRAM inputs at the slow corner
set cell_slew_limit 2.507             ;# ns, the cells' default at the slow corner
set eco_slew_margin 20                ;# percent, slew ECO on the extracted layout
set eco_setup_margin 0.35             ;# ns, nominal RC read 0.27 ns above sign-off
set eco_buffer sg13g2_buf_8
set diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# LEVEL
source [file dirname [info script]]/levels/$::env(TOP).tcl
