include = "signoff/rop_top.limits.toml"
design = "design.json"

# The kit's extra DRC decks on the 7040 x 1614 um die ran for up to about two hours in the release run of 1.0 and
# past the 180-minute time-out on a slower machine, so every time-out is tripled.
patience = 3

[vars]
build = "build"
stage = "6_final"

[files]
synth = "$build/rop_top/1_synth.v"
def = "$build/rop_top/$stage.def"
gds = "$build/rop_top/6_final.gds"

# POWER
# Release 1.2 keeps the power of release 1.1 (67.81 mW on the workload with the partitions, in func
# at typical) within 2 mW.
[[goal]]
figure = "power_mw"
max = 69.8

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rop_top.sdc", "constraints/rop_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_top_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "rop_partition"
lef = "$build/rop_partition/rop_partition.lef"
gds = "$build/rop_partition/6_final.gds"
lib = { slow = "$build/rop_partition/rop_partition_slow.lib", typical = "$build/rop_partition/rop_partition_typ.lib", fast = "$build/rop_partition/rop_partition_fast.lib" }

# PORTS BEYOND THE SPECIFICATION'S
# Scan ports and test mode enter on the west edge beside the strobe and reset, and take their budget
# in the functional mode. The chain outputs are timed in shift alone.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "clk_core"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "axi_aclk"
modes = ["func"]
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the layout swaps every top flop for its scan twin and stitches the top's segment of each chain between the last partition and the chain's scan_out port"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot*", "s_axi_arprot*", "s_axi_wstrb*"]
reason = "the interface ignores the AXI protection bits and the write strobes: every write writes the whole word"

# CLOCKS
[[timing.offset]]
name = ["u_clock_divider.divided*"]
reason = "the clk_axi divider is clocked from an earlier tap of the trunk, so that the AXI registers behind its clock-to-output, the test-mode mux and their own tree land on the common insertion; its path to axi_aclk is the forwarded clock, which the AXI budgets count from at the pin"

# LATE RULE RUNS
# The bench's list holds the twelve runs that sign-off allows, so the two runs of the late rule
# stand here, where coverage and mutants count them. make late-bench runs them as well.
[[extra_bench]]
top = "rop_tb"
files = ["tb/rop_model.sv", "tb/rop_axi.sv", "tb/rop_tb.sv"]
plusargs = ["+test=late_old_hit", "+test=late_far_behind"]
