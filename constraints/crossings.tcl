# CROSSING REGISTERS
# Leaf cells and pins that the register port's crossings start from and end
# on, as synthesis names them: the name of the register's net in the flattened
# RTL, plus a cell suffix. Payload data bits 3 to 0 are named after the slot
# value that the register block reads from them (cell_slot_value).
set cfg_request_level   {core_request_level*}
set cfg_payload         {core_payload_* cell_slot_value*}
set core_request_first  {u_registers.u_request_sync.stage1*/D}
set core_done_level     {core_done_level*}
set cfg_done_first      {u_cfg_port.u_done_sync.stage1*/D}
set core_read_data      {core_read_data*}

# REGISTER PORT CROSSINGS
# The request level reaches clk_core through a two-stage synchronizer. The
# bound keeps its flight time under one core cycle, so that the synchronizer
# sees at most one cycle of uncertainty. Hold across unrelated clocks has no
# meaning and is cut.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells $cfg_request_level] -to [get_pins $core_request_first]
set_false_path -hold -from [get_cells $cfg_request_level] -to [get_pins $core_request_first]

# The payload is loaded while the handshake is idle and is sampled in clk_core
# only after the request level has passed both synchronizer stages, which
# takes at least two core cycles (16.3 ns). The 8 ns bound keeps it settled
# well before then.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells $cfg_payload] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells $cfg_payload] -to [get_clocks clk_core]

# The done level returns to clk_cfg through a two-stage synchronizer, bounded
# like the request level.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells $core_done_level] -to [get_pins $cfg_done_first]
set_false_path -hold -from [get_cells $core_done_level] -to [get_pins $cfg_done_first]

# Read data is held from the cycle that raises the done level, and clk_cfg
# samples it only after the done level has passed both synchronizer stages
# (at least 40 ns), so the same 8 ns bound leaves a wide margin.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells $core_read_data] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_cells $core_read_data] -to [get_clocks clk_cfg]
