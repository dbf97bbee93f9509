include = "signoff/rop_partition.limits.toml"
design = "designs/rop_partition.json"

[vars]
build = "build"

[files]
synth = "$build/rop_partition/1_synth.v"
def = "$build/rop_partition/6_final.def"
gds = "$build/rop_partition/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rop_partition.sdc", "constraints/rop_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_partition_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The lane FIFOs' SRAM stands in the top's RTL, which the bench runs around this instance.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# PORT BUDGETS
# One set for all four instances, derived in the functional constraints.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.30, 2.95]
output_ns = [-0.40, 1.65]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [-0.40, 4.95]
output_ns = [-0.40, 4.95]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [-0.30, 2.95]
output_ns = [-0.45, 4.15]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cnt_*"
modes = ["func"]
output_ns = [-0.45, 4.15]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.30, 2.95]
output_ns = [-0.40, 4.15]
driver = "sg13g2_buf_4"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches eight chains ahead of the lockup latches"

[[allow]]
what = "latch"
names = ["g_scan*.u_lockup.u_cell"]
reason = "each chain ends in a lockup latch, because the instances' clock arrivals differ"

# PORTS THE PARTITION DOES NOT READ
[[allow]]
what = "unread_input"
names = ["bx_strobe"]
reason = "the interface gives every instance the strobe beside the BX count, and the region writers follow the count alone"
