# herderite_pic: the top level with four pic_partition copies
kind = "block"
kit = "asap7"
cells = 28000

# share of the 3% static drop budget left to the top
[limits]
ir_drop_pct = 2.4

# top signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.814
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.366]
output_ns = [0.0, 0.326]

[[timing.port]]
name = ["coef_*"]
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.326]

[[timing.port]]
name = ["llr_*", "ext_*"]
modes = ["func"]
input_ns = [0.0, 0.326]
output_ns = [0.0, 0.326]

# reset and scan enable, and scan outputs held in func
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.326]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained cycles per full-load symbol iteration, from the workload
[[goal]]
figure = "bench_iteration_cycles"
max = 4608

# 3:2 outline fixed at RTL freeze, 448.74 x 299.16 um
[[goal]]
figure = "die_area_um2"
min = 134245
max = 134246
