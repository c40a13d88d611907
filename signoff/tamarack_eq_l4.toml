include = ["signoff/tamarack_eq_l4.limits.toml", "signoff/power_sources_l4.toml"]
design = "design_l4.json"

[files]
synth = "build/tamarack_eq_l4/1_synth.v"
odb = "build/tamarack_eq_l4/final.odb"
gds = "build/tamarack_eq_l4/final.gds"

# OUTLINE
# Fixed from the first synthesis at four lanes.
[[goal]]
figure = "die_width_um"
min = 2211.84
max = 2211.84

[[goal]]
figure = "die_height_um"
min = 1580.04
max = 1580.04

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["chip_*"]
modes = ["shift"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = ["eq_*"]
modes = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow replaces the flip-flops by scan flip-flops and stitches the chains after placement"

# REGISTER MAP
[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register has a bit above 23 (CODE is 23:0), and unused bits are ignored on write"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_request_level"]
reason = "register port request level into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["core_done_level"]
reason = "register port done level into clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["core_payload_we", "core_payload_address", "core_payload_data", "cell_slot_value"]
reason = "payload held by the cfg side while the request level is high; the core samples it only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["core_read_data"]
reason = "read data held by the core while the done level is high; the cfg side samples it only after its done synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through their own synchronizers"
