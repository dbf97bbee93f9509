include = "signoff/rop_partition.limits.toml"
design = "designs/rop_partition.json"

[vars]
build = "build"

[files]
synth = "$build/rop_partition/1_synth.v"
def = "$build/rop_partition/6_final.def"
gds = "$build/rop_partition/6_final.gds"

# POWER
# Release 1.2 keeps the power of release 1.1 (11.18 mW on the workload, in func at typical) within
# 0.3 mW, with the outline and hold buffers changed.
[[goal]]
figure = "power_mw"
max = 11.5

# OUTLINE
# 249 rows at the specification's 53% utilization, 1740 x 948.78 um.
[[goal]]
figure = "die_area_um2"
max = 1650878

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
# One set for all four instances, derived in the functional constraints and set again from flat
# timing. The first entry takes the loosest bar of each side, and each later one holds a group to
# its own budget.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.25, 2.95]
output_ns = [-0.05, 2.70]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [-0.20, 4.95]
output_ns = [-0.15, 5.25]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bx_*"
modes = ["func"]
input_ns = [-0.10, 4.05]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.10, 2.95]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [-0.05, 4.90]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rec_empty"
modes = ["func"]
output_ns = [-0.10, 4.15]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [-0.05, 3.10]
output_ns = [-0.05, 4.90]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cnt_*"
modes = ["func"]
output_ns = [-0.10, 4.15]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [-0.30, 5.00]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [-0.30, 5.00]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.25, 6.12]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.45, 2.70]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.40, 2.95]
output_ns = [-0.05, 4.15]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "drain_*"
modes = ["shift"]
input_ns = [-0.20, 10.75]
output_ns = [-0.15, 11.05]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bx_*"
modes = ["shift"]
input_ns = [-0.10, 4.05]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [-0.10, 2.95]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [-0.05, 4.90]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rec_empty"
modes = ["shift"]
output_ns = [-0.10, 4.15]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [-0.05, 3.10]
output_ns = [-0.05, 4.90]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cnt_*"
modes = ["shift"]
output_ns = [-0.10, 4.15]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.40, 12.85]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [-0.30, 2.95]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.25, 21.95]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.45, 17.95]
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

# STANDALONE CONSTRAINTS
# The committed files for the hand-off equal those that make standalone-sdc builds from this layout.
[[rebuilt]]
committed = "constraints/standalone/current/*.sdc"
built = "$build/standalone/current/*.sdc"

[[rebuilt]]
committed = "constraints/standalone/first_budgets/*.sdc"
built = "$build/standalone/first_budgets/*.sdc"

# LATE RULE RUNS
# The bench's list holds the twelve runs that sign-off allows, so the two runs of the late rule
# stand here, where coverage and mutants count them. make late-bench runs them as well.
[[extra_bench]]
top = "rop_tb"
files = ["rtl/rop_pipeline.sv", "rtl/rop_reset_pipe.sv", "rtl/rop_clock_divider.sv", "rtl/rop_clock_mux.sv", "rtl/rop_bx_counter.sv", "rtl/rop_axi_slave.sv", "rtl/rop_register_file.sv", "rtl/rop_reg_block.sv", "rtl/rop_lane_buffer.sv", "rtl/rop_lane_fifo.sv", "rtl/rop_framer.sv", "rtl/rop_top.sv", "tb/rop_model.sv", "tb/rop_axi.sv", "tb/rop_tb.sv"]
plusargs = ["+test=late_old_hit", "+test=late_far_behind"]
