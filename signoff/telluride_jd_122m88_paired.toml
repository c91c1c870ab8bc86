include = "signoff/telluride_jd_122m88.limits.toml"
design = "eco/design_paired_122m88.json"
patience = 3

[files]
synth = "build/pairing/grade/synth.v"
def = "build/pairing/grade/final.def"
gds = "build/pairing/grade/final.gds"

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["grade/constraints/func.sdc"]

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

# ECO ON THE 1.2 LAYOUT
# The exceptions are the ECO stage's list of touched cells of release 1.2 (build/pairing/grade/pairing_touched.txt),
# printed by scripts/frozen_except.py: the two release registers whose inputs it rewired, the registers whose
# scan data now comes from an added flop, and the added flops, which are new clock sinks.
[frozen]
start = "build/grade/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = [
    "g_lane[3].u_mac_lane.result_q[21]$_DFFE_PP_",
    "g_lane[3].u_mac_lane.result_q[25]$_DFFE_PP_",
    "u_lane_feed.work_write_data[*",
    "u_output_unit.reads_left[4]$_DFFE_PP0P_",
    "u_output_unit.shifted_integer[0][0]$_DFFE_PP_",
    "u_sequencer.paired_number[0]$_DFFE_PP0P_",
    "u_sequencer.paired_number[1]$_DFFE_PP0P_",
    "u_sequencer.paired_number[2]$_DFFE_PP0P_",
    "u_sequencer.paired_number[3]$_DFFE_PP0P_",
    "u_sequencer.paired_valid$_DFFE_PP0P_",
    "u_sequencer.responses_release$_DFF_PP0_",
    "u_sequencer.samples_release$_DFF_PP0_",
]
reason = "the pairing ECO adds five scan flops on the slot clock's leaves and the age compare, and rewires the inputs of the two release registers"

# ECO GOALS
# The pairing logic was estimated at 70 cells with its repair buffers (5 flops, two 4-bit subtractions and a
# compare of about 40 gates, the two selects and the idle-state decode about 15, and a few buffers), and the ECO
# may add at most twice that. No cell of release 1.2 is moved or resized.
[[goal]]
figure = "cells_added"
max = 140

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
