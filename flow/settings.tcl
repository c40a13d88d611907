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
set scan_core_chains 7                ;# chains 0 to 6 on clk_core, the last on clk_cfg

# ROUTING
set min_routing_layer Metal2
set max_routing_layer TopMetal1
