kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # twice the planned 32,000, which was made for four lanes

[limits]
ir_drop_pct = 3                    # per rail

[routing]
top_layer = "TopMetal1"            # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.138                  # 122.88 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

# PORTS
[[timing.port]]
name = ["chip_*"]
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = ["eq_*"]
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT AND SOLVER LATENCY
# Four lanes: four users at 3.84 Mcps each.
[[goal]]
figure = "eq_mcps_per_lane"
value = "bench_eq_mcps / bench_eq_lanes"
min = 3.83                         # every lane's user at 3.84 Mcps

[[goal]]
figure = "bench_max_solver_latency"
max = 448

[[goal]]
figure = "solver_latency_spread"
value = "bench_max_solver_latency - bench_min_solver_latency"
max = 0

[[goal]]
figure = "bench_eq_lanes"
min = 4
max = 4                            # the four-lane derivative

[[goal]]
figure = "bench_eq_mcps"
min = 15.33                        # four users at 3.84 Mcps

# OUTLINE
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.39
max = 1.41

[[goal]]
figure = "die_area_um2"
max = 3494796                      # 2,211.84 x 1,580.04 um die, fixed from the level's first synthesis
