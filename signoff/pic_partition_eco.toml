# pic_partition after the partial-cancellation ECO, made on the signed-off partition's routed database
include = "signoff/pic_partition.limits.toml"
design = "designs/pic_partition_eco.json"

[vars]
build = "build/pic_partition_eco"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pic_partition.drivers.sdc", "constraints/pic_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pic_partition.drivers.sdc", "constraints/pic_partition.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# port budgets: every port meets a top repeater flop placed beside the partition
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers: a leaf buffer of the top's tree on the clock, the top's repeater flops elsewhere
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "DFFHQNx1_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after synthesis"

# The statement of work's SRAM power for IR analysis
[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram_256x128 = 7.0

# The ECO adds the scaling stage's cones and six registers beside the frozen cells, which stay in
# their places, and routes only the nets it touches. The six registers are the clock tree's only new
# sinks: each hangs on an existing leaf, beside a register of its own stage. They are scan flops, on
# partition chain 4: the ECO stage cuts that chain's frozen link from u_code1_port.ram_data[17] into
# g_lane[0].u_lane.channel_delay[0][35], whose scan input now takes the last new register's output.
# The stage chooses the link where the six add the least wire (56.3 um in the plan, made on the
# rebuilt partition of commit 003fa6c); the registers at both ends keep their places and clocks.
# None of the kept aspects covers a scan input's net, and the command fails an exception that
# matches no change (run r20), so the cut link is named in the reason, not in the list.
[frozen]
start = "build/pic_partition/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_config.run_factor[0]$_DFFE_PP_", "u_config.run_factor[1]$_DFFE_PP_", "u_config.run_factor[2]$_DFFE_PP_",
    "u_residual.factor[0]$_DFFE_PP_", "u_residual.factor[1]$_DFFE_PP_", "u_residual.factor[2]$_DFFE_PP_"]
reason = "the factor registers of the late change, new sinks on existing clock leaves and scan flops on partition chain 4, which is cut at the scan input of g_lane[0].u_lane.channel_delay[0][35]; that register stays in its place and on its leaf, so no kept aspect changes there and no exception names it"

# plan: about 360 cells from the ECO netlist's cones, a few repair buffers and the hold buffers of
# the new scan links (385 in the plan's trial on run r18's partition), no frozen cell moved, resized
# or removed
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
