include = "signoff/telluride_jd_122m88.limits.toml"
design = "grade/design.json"
patience = 3

[files]
synth = "build/grade/flow/synth.v"
def = "build/grade/flow/final.def"
gds = "build/grade/flow/final.gds"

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

# SAME ABSTRACT AS 1.1
# The grade is laid out afresh, so only the block's outside is held to the 1.1 layout: its ports, pin shapes,
# pin order and outline.
[frozen]
start = "build/mmse/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
