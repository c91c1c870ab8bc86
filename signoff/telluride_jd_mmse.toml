include = "signoff/telluride_jd.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/mmse/synth.v"
def = "build/mmse/final.def"
gds = "build/mmse/final.gds"

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the outside reset is asynchronous, and both its fall and its rise pass the two-flop reset synchroniser"

# PORTS OUTSIDE THE LOCKED BUDGETS
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_samples_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_resp_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "m_soft_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"
load_ff = 20

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_samples_tdata[10]", "s_samples_tdata[11]", "s_samples_tdata[12]", "s_samples_tdata[13]", "s_samples_tdata[14]", "s_samples_tdata[15]", "s_samples_tdata[26]", "s_samples_tdata[27]"]
reason = "a sample beat carries I in bits 9..0, Q in 25..16 and, on a slot's first beat, the slot number in 31..28, and the interface specification leaves the other bits ignored"

# ECO ON THE 1.0 LAYOUT
# The exceptions are the ECO stage's list of touched 1.0 cells (build/mmse/loading_touched.txt), printed by
# scripts/frozen_except.py: the gates of the two old word-0 checks that it removed, the registers whose inputs it
# rewired or whose scan data now comes from an added flop, the registers behind the rewired word-0 gate, the added
# flops, which are new clock sinks, and the leaf drivers added where no leaf
# of the copies' clock gates had room within 150 um.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = [
    "clkbuf_loading_0",
    "clkbuf_loading_1",
    "clkbuf_loading_2",
    "clkbuf_loading_3",
    "u_config_decoder._491_",
    "u_config_decoder._500_",
    "u_config_decoder._501_",
    "u_config_decoder._502_",
    "u_config_decoder._503_",
    "u_config_decoder._504_",
    "u_config_decoder._505_",
    "u_config_decoder._506_",
    "u_response_ingress._307_",
    "u_response_ingress._317_",
    "u_response_ingress._326_",
    "u_response_ingress._335_",
    "u_response_ingress._336_",
    "g_lane[1].u_mac_lane.product_rr[0]$_DFFE_PP_",
    "g_lane[2].u_mac_lane.high_product_i[0]$_DFFE_PP_",
    "g_lane[2].u_mac_lane.product_ii[1]$_DFFE_PP_",
    "g_lane[2].u_mac_lane.product_ri[14]$_DFFE_PP_",
    "g_lane[2].u_mac_lane.product_rr[13]$_DFFE_PP_",
    "g_lane[2].u_mac_lane.product_rr[15]$_DFFE_PP_",
    "g_lane[2].u_mac_lane.product_rr[19]$_DFFE_PP_",
    "g_lane[2].u_mac_lane.result_i[11]$_DFFE_PP_",
    "g_lane[3].u_mac_lane.high_product_i[3]$_DFFE_PP_",
    "g_lane[3].u_mac_lane.low_q[13]$_DFFE_PP_",
    "g_lane[3].u_mac_lane.operand_b_q[16]$_DFFE_PP_",
    "u_config_decoder.active_loading[*",
    "u_config_decoder.received_error$_DFF_PP0_",
    "u_config_decoder.received_exponent[*",
    "u_config_decoder.received_mantissa[*",
    "u_config_decoder.received_mask[4]$_DFF_PP0_",
    "u_lane_feed.bank_address[14]$_DFFE_PP_",
    "u_lane_feed.collected[*",
    "u_lane_feed.sample_write_data[40]$_DFFE_PP_",
    "u_lane_feed.work_write_data[*",
    "u_output_unit.g_entry[7].entry[26]$_DFFE_PP_",
    "u_output_unit.job_rank_user[4]$_DFF_PP0_",
    "u_response_ingress.config_word[15]$_DFF_P_",
    "u_response_ingress.config_word[7]$_DFF_P_",
    "u_response_ingress.rank[*",
    "u_response_ingress.state[0]$_DFF_PP0_",
    "u_response_ingress.tap[*",
    "u_response_ingress.tap_i[1]$_DFF_P_",
    "u_work_memory.read_data[3]$_DFF_P_"
]
reason = "the loading ECO removes the old word-0 checks, adds 39 scan flops on the received and active copies' clock gates, and rewires the inputs of the listed registers"

# ECO GOALS
# The loading logic was estimated at 480 cells with its repair buffers (39 flops, a shifter of about 100 cells, an
# adder and a four-way select of about 100 each, the writer's select, the exponent's gates and the word 0 checks),
# and the ECO may add at most twice that. No 1.0 cell is moved or resized.
[[goal]]
figure = "cells_added"
max = 960

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
