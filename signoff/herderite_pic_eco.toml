# herderite_pic with the partial-cancellation ECO in its four partitions. The top's own layout is the
# frozen one: only the partition's GDS, views and RTL are those of the ECO.
include = "signoff/herderite_pic.limits.toml"
design = "designs/herderite_pic_eco.json"
patience = 4

[vars]
build = "build/herderite_pic"
partition = "build/pic_partition_eco"
eco = "build/herderite_pic_eco"

[files]
synth = "$build/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/herderite_pic.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/herderite_pic.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "pic_partition"
lef = "$partition/views/pic_partition.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/views/pic_partition_ss.lib", typical = "$partition/views/pic_partition_tt.lib", fast = "$partition/views/pic_partition_ff.lib" }
report = "build/signoff/pic_partition_eco/report.json"

[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and their lockup latches are stitched in the flow after synthesis, which rewires the partitions' scan inputs; with scan_en at 0 a partition ignores them, as its own equivalence run shows"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where the scan chains cross between the top and the partitions, open while the clock is low"

[[allow]]
what = "constant_output"
names = ["ext_data[31]"]
reason = "bit 31 of every ext word is 0 by the interface specification (ext word format)"

# The top is not touched by the ECO: its database is a copy of the frozen one, and its GDS is
# streamed again only to take the ECO partition's GDS. The start is the frozen top's final DEF,
# written by its own final stage, since the command takes no start that is the final layout itself.
[frozen]
start = "$build/6_final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Supply feed points under the bumps: each rail's bumps on a 36 um grid, the rails offset by half a
# pitch, with points on the M9 straps under each 16 um pad. Written by flow/top/ir.tcl (make top-ir,
# ir/power_sources.toml) from the top's power grid.
[power]
# The statement of work's LLR buffer power for IR analysis. The partitions count with their own
# sign-off run's power, SRAMs included.
macro_mw.fakeram_256x128 = 7.0
sources.VDD = [
    ["M9", 110.580, 10.080],
    ["M9", 110.580, 118.080],
    ["M9", 110.580, 124.080],
    ["M9", 110.580, 130.080],
    ["M9", 110.580, 16.080],
    ["M9", 110.580, 160.080],
    ["M9", 110.580, 166.080],
    ["M9", 110.580, 190.080],
    ["M9", 110.580, 196.080],
    ["M9", 110.580, 202.080],
    ["M9", 110.580, 22.080],
    ["M9", 110.580, 226.080],
    ["M9", 110.580, 232.080],
    ["M9", 110.580, 238.080],
    ["M9", 110.580, 262.080],
    ["M9", 110.580, 268.080],
    ["M9", 110.580, 274.080],
    ["M9", 110.580, 46.080],
    ["M9", 110.580, 52.080],
    ["M9", 110.580, 58.080],
    ["M9", 110.580, 82.080],
    ["M9", 110.580, 88.080],
    ["M9", 110.580, 94.080],
    ["M9", 121.380, 10.080],
    ["M9", 121.380, 118.080],
    ["M9", 121.380, 124.080],
    ["M9", 121.380, 130.080],
    ["M9", 121.380, 16.080],
    ["M9", 121.380, 160.080],
    ["M9", 121.380, 166.080],
    ["M9", 121.380, 190.080],
    ["M9", 121.380, 196.080],
    ["M9", 121.380, 202.080],
    ["M9", 121.380, 22.080],
    ["M9", 121.380, 226.080],
    ["M9", 121.380, 232.080],
    ["M9", 121.380, 238.080],
    ["M9", 121.380, 262.080],
    ["M9", 121.380, 268.080],
    ["M9", 121.380, 274.080],
    ["M9", 121.380, 46.080],
    ["M9", 121.380, 52.080],
    ["M9", 121.380, 58.080],
    ["M9", 121.380, 82.080],
    ["M9", 121.380, 88.080],
    ["M9", 121.380, 94.080],
    ["M9", 13.380, 10.080],
    ["M9", 13.380, 118.080],
    ["M9", 13.380, 124.080],
    ["M9", 13.380, 130.080],
    ["M9", 13.380, 16.080],
    ["M9", 13.380, 160.080],
    ["M9", 13.380, 166.080],
    ["M9", 13.380, 190.080],
    ["M9", 13.380, 196.080],
    ["M9", 13.380, 202.080],
    ["M9", 13.380, 22.080],
    ["M9", 13.380, 226.080],
    ["M9", 13.380, 232.080],
    ["M9", 13.380, 238.080],
    ["M9", 13.380, 262.080],
    ["M9", 13.380, 268.080],
    ["M9", 13.380, 274.080],
    ["M9", 13.380, 46.080],
    ["M9", 13.380, 52.080],
    ["M9", 13.380, 58.080],
    ["M9", 13.380, 82.080],
    ["M9", 13.380, 88.080],
    ["M9", 13.380, 94.080],
    ["M9", 153.780, 10.080],
    ["M9", 153.780, 118.080],
    ["M9", 153.780, 124.080],
    ["M9", 153.780, 130.080],
    ["M9", 153.780, 16.080],
    ["M9", 153.780, 160.080],
    ["M9", 153.780, 166.080],
    ["M9", 153.780, 190.080],
    ["M9", 153.780, 196.080],
    ["M9", 153.780, 202.080],
    ["M9", 153.780, 22.080],
    ["M9", 153.780, 226.080],
    ["M9", 153.780, 232.080],
    ["M9", 153.780, 238.080],
    ["M9", 153.780, 262.080],
    ["M9", 153.780, 268.080],
    ["M9", 153.780, 274.080],
    ["M9", 153.780, 46.080],
    ["M9", 153.780, 52.080],
    ["M9", 153.780, 58.080],
    ["M9", 153.780, 82.080],
    ["M9", 153.780, 88.080],
    ["M9", 153.780, 94.080],
    ["M9", 186.180, 118.080],
    ["M9", 186.180, 124.080],
    ["M9", 186.180, 130.080],
    ["M9", 186.180, 154.080],
    ["M9", 186.180, 160.080],
    ["M9", 186.180, 166.080],
    ["M9", 186.180, 190.080],
    ["M9", 186.180, 196.080],
    ["M9", 186.180, 202.080],
    ["M9", 186.180, 88.080],
    ["M9", 186.180, 94.080],
    ["M9", 2.630, 10.080],
    ["M9", 2.630, 118.080],
    ["M9", 2.630, 124.080],
    ["M9", 2.630, 130.080],
    ["M9", 2.630, 16.080],
    ["M9", 2.630, 160.080],
    ["M9", 2.630, 166.080],
    ["M9", 2.630, 190.080],
    ["M9", 2.630, 196.080],
    ["M9", 2.630, 202.080],
    ["M9", 2.630, 22.080],
    ["M9", 2.630, 226.080],
    ["M9", 2.630, 232.080],
    ["M9", 2.630, 238.080],
    ["M9", 2.630, 262.080],
    ["M9", 2.630, 268.080],
    ["M9", 2.630, 274.080],
    ["M9", 2.630, 46.080],
    ["M9", 2.630, 52.080],
    ["M9", 2.630, 58.080],
    ["M9", 2.630, 82.080],
    ["M9", 2.630, 88.080],
    ["M9", 2.630, 94.080],
    ["M9", 218.580, 118.080],
    ["M9", 218.580, 124.080],
    ["M9", 218.580, 130.080],
    ["M9", 218.580, 154.080],
    ["M9", 218.580, 160.080],
    ["M9", 218.580, 166.080],
    ["M9", 218.580, 190.080],
    ["M9", 218.580, 196.080],
    ["M9", 218.580, 202.080],
    ["M9", 218.580, 94.080],
    ["M9", 229.380, 118.080],
    ["M9", 229.380, 124.080],
    ["M9", 229.380, 130.080],
    ["M9", 229.380, 154.080],
    ["M9", 229.380, 160.080],
    ["M9", 229.380, 166.080],
    ["M9", 229.380, 190.080],
    ["M9", 229.380, 196.080],
    ["M9", 229.380, 202.080],
    ["M9", 229.380, 94.080],
    ["M9", 229.610, 10.080],
    ["M9", 229.610, 16.080],
    ["M9", 229.610, 22.080],
    ["M9", 229.610, 226.080],
    ["M9", 229.610, 232.080],
    ["M9", 229.610, 238.080],
    ["M9", 229.610, 262.080],
    ["M9", 229.610, 268.080],
    ["M9", 229.610, 274.080],
    ["M9", 229.610, 46.080],
    ["M9", 229.610, 52.080],
    ["M9", 229.610, 58.080],
    ["M9", 229.610, 82.080],
    ["M9", 261.780, 10.080],
    ["M9", 261.780, 118.080],
    ["M9", 261.780, 124.080],
    ["M9", 261.780, 130.080],
    ["M9", 261.780, 16.080],
    ["M9", 261.780, 160.080],
    ["M9", 261.780, 166.080],
    ["M9", 261.780, 190.080],
    ["M9", 261.780, 196.080],
    ["M9", 261.780, 202.080],
    ["M9", 261.780, 22.080],
    ["M9", 261.780, 226.080],
    ["M9", 261.780, 232.080],
    ["M9", 261.780, 238.080],
    ["M9", 261.780, 262.080],
    ["M9", 261.780, 268.080],
    ["M9", 261.780, 274.080],
    ["M9", 261.780, 46.080],
    ["M9", 261.780, 52.080],
    ["M9", 261.780, 58.080],
    ["M9", 261.780, 82.080],
    ["M9", 261.780, 88.080],
    ["M9", 261.780, 94.080],
    ["M9", 294.180, 10.080],
    ["M9", 294.180, 118.080],
    ["M9", 294.180, 124.080],
    ["M9", 294.180, 130.080],
    ["M9", 294.180, 16.080],
    ["M9", 294.180, 160.080],
    ["M9", 294.180, 166.080],
    ["M9", 294.180, 190.080],
    ["M9", 294.180, 196.080],
    ["M9", 294.180, 202.080],
    ["M9", 294.180, 22.080],
    ["M9", 294.180, 226.080],
    ["M9", 294.180, 232.080],
    ["M9", 294.180, 238.080],
    ["M9", 294.180, 262.080],
    ["M9", 294.180, 268.080],
    ["M9", 294.180, 274.080],
    ["M9", 294.180, 46.080],
    ["M9", 294.180, 52.080],
    ["M9", 294.180, 58.080],
    ["M9", 294.180, 82.080],
    ["M9", 294.180, 88.080],
    ["M9", 294.180, 94.080],
    ["M9", 326.580, 10.080],
    ["M9", 326.580, 118.080],
    ["M9", 326.580, 124.080],
    ["M9", 326.580, 130.080],
    ["M9", 326.580, 16.080],
    ["M9", 326.580, 160.080],
    ["M9", 326.580, 166.080],
    ["M9", 326.580, 190.080],
    ["M9", 326.580, 196.080],
    ["M9", 326.580, 202.080],
    ["M9", 326.580, 22.080],
    ["M9", 326.580, 226.080],
    ["M9", 326.580, 232.080],
    ["M9", 326.580, 238.080],
    ["M9", 326.580, 262.080],
    ["M9", 326.580, 268.080],
    ["M9", 326.580, 274.080],
    ["M9", 326.580, 46.080],
    ["M9", 326.580, 52.080],
    ["M9", 326.580, 58.080],
    ["M9", 326.580, 82.080],
    ["M9", 326.580, 88.080],
    ["M9", 326.580, 94.080],
    ["M9", 337.380, 10.080],
    ["M9", 337.380, 118.080],
    ["M9", 337.380, 124.080],
    ["M9", 337.380, 130.080],
    ["M9", 337.380, 16.080],
    ["M9", 337.380, 160.080],
    ["M9", 337.380, 166.080],
    ["M9", 337.380, 190.080],
    ["M9", 337.380, 196.080],
    ["M9", 337.380, 202.080],
    ["M9", 337.380, 22.080],
    ["M9", 337.380, 226.080],
    ["M9", 337.380, 232.080],
    ["M9", 337.380, 238.080],
    ["M9", 337.380, 262.080],
    ["M9", 337.380, 268.080],
    ["M9", 337.380, 274.080],
    ["M9", 337.380, 46.080],
    ["M9", 337.380, 52.080],
    ["M9", 337.380, 58.080],
    ["M9", 337.380, 82.080],
    ["M9", 337.380, 88.080],
    ["M9", 337.380, 94.080],
    ["M9", 369.780, 10.080],
    ["M9", 369.780, 118.080],
    ["M9", 369.780, 124.080],
    ["M9", 369.780, 130.080],
    ["M9", 369.780, 16.080],
    ["M9", 369.780, 160.080],
    ["M9", 369.780, 166.080],
    ["M9", 369.780, 190.080],
    ["M9", 369.780, 196.080],
    ["M9", 369.780, 202.080],
    ["M9", 369.780, 22.080],
    ["M9", 369.780, 226.080],
    ["M9", 369.780, 232.080],
    ["M9", 369.780, 238.080],
    ["M9", 369.780, 262.080],
    ["M9", 369.780, 268.080],
    ["M9", 369.780, 274.080],
    ["M9", 369.780, 46.080],
    ["M9", 369.780, 52.080],
    ["M9", 369.780, 58.080],
    ["M9", 369.780, 82.080],
    ["M9", 369.780, 88.080],
    ["M9", 369.780, 94.080],
    ["M9", 402.180, 10.080],
    ["M9", 402.180, 118.080],
    ["M9", 402.180, 124.080],
    ["M9", 402.180, 130.080],
    ["M9", 402.180, 16.080],
    ["M9", 402.180, 160.080],
    ["M9", 402.180, 166.080],
    ["M9", 402.180, 190.080],
    ["M9", 402.180, 196.080],
    ["M9", 402.180, 202.080],
    ["M9", 402.180, 22.080],
    ["M9", 402.180, 226.080],
    ["M9", 402.180, 232.080],
    ["M9", 402.180, 238.080],
    ["M9", 402.180, 262.080],
    ["M9", 402.180, 268.080],
    ["M9", 402.180, 274.080],
    ["M9", 402.180, 46.080],
    ["M9", 402.180, 52.080],
    ["M9", 402.180, 58.080],
    ["M9", 402.180, 82.080],
    ["M9", 402.180, 88.080],
    ["M9", 402.180, 94.080],
    ["M9", 434.580, 10.080],
    ["M9", 434.580, 118.080],
    ["M9", 434.580, 124.080],
    ["M9", 434.580, 130.080],
    ["M9", 434.580, 154.080],
    ["M9", 434.580, 16.080],
    ["M9", 434.580, 160.080],
    ["M9", 434.580, 166.080],
    ["M9", 434.580, 190.080],
    ["M9", 434.580, 196.080],
    ["M9", 434.580, 202.080],
    ["M9", 434.580, 22.080],
    ["M9", 434.580, 226.080],
    ["M9", 434.580, 232.080],
    ["M9", 434.580, 238.080],
    ["M9", 434.580, 262.080],
    ["M9", 434.580, 268.080],
    ["M9", 434.580, 274.080],
    ["M9", 434.580, 46.080],
    ["M9", 434.580, 52.080],
    ["M9", 434.580, 58.080],
    ["M9", 434.580, 82.080],
    ["M9", 434.580, 88.080],
    ["M9", 434.580, 94.080],
    ["M9", 445.380, 10.080],
    ["M9", 445.380, 118.080],
    ["M9", 445.380, 124.080],
    ["M9", 445.380, 130.080],
    ["M9", 445.380, 154.080],
    ["M9", 445.380, 16.080],
    ["M9", 445.380, 160.080],
    ["M9", 445.380, 166.080],
    ["M9", 445.380, 190.080],
    ["M9", 445.380, 196.080],
    ["M9", 445.380, 202.080],
    ["M9", 445.380, 22.080],
    ["M9", 445.380, 226.080],
    ["M9", 445.380, 232.080],
    ["M9", 445.380, 238.080],
    ["M9", 445.380, 262.080],
    ["M9", 445.380, 268.080],
    ["M9", 445.380, 274.080],
    ["M9", 445.380, 46.080],
    ["M9", 445.380, 52.080],
    ["M9", 445.380, 58.080],
    ["M9", 445.380, 82.080],
    ["M9", 445.380, 88.080],
    ["M9", 445.380, 94.080],
    ["M9", 45.780, 10.080],
    ["M9", 45.780, 118.080],
    ["M9", 45.780, 124.080],
    ["M9", 45.780, 130.080],
    ["M9", 45.780, 16.080],
    ["M9", 45.780, 160.080],
    ["M9", 45.780, 166.080],
    ["M9", 45.780, 190.080],
    ["M9", 45.780, 196.080],
    ["M9", 45.780, 202.080],
    ["M9", 45.780, 22.080],
    ["M9", 45.780, 226.080],
    ["M9", 45.780, 232.080],
    ["M9", 45.780, 238.080],
    ["M9", 45.780, 262.080],
    ["M9", 45.780, 268.080],
    ["M9", 45.780, 274.080],
    ["M9", 45.780, 46.080],
    ["M9", 45.780, 52.080],
    ["M9", 45.780, 58.080],
    ["M9", 45.780, 82.080],
    ["M9", 45.780, 88.080],
    ["M9", 45.780, 94.080],
    ["M9", 78.180, 10.080],
    ["M9", 78.180, 118.080],
    ["M9", 78.180, 124.080],
    ["M9", 78.180, 130.080],
    ["M9", 78.180, 16.080],
    ["M9", 78.180, 160.080],
    ["M9", 78.180, 166.080],
    ["M9", 78.180, 190.080],
    ["M9", 78.180, 196.080],
    ["M9", 78.180, 202.080],
    ["M9", 78.180, 22.080],
    ["M9", 78.180, 226.080],
    ["M9", 78.180, 232.080],
    ["M9", 78.180, 238.080],
    ["M9", 78.180, 262.080],
    ["M9", 78.180, 268.080],
    ["M9", 78.180, 274.080],
    ["M9", 78.180, 46.080],
    ["M9", 78.180, 52.080],
    ["M9", 78.180, 58.080],
    ["M9", 78.180, 82.080],
    ["M9", 78.180, 88.080],
    ["M9", 78.180, 94.080]
]
sources.VSS = [
    ["M9", 105.180, 103.080],
    ["M9", 105.180, 109.080],
    ["M9", 105.180, 133.080],
    ["M9", 105.180, 139.080],
    ["M9", 105.180, 169.080],
    ["M9", 105.180, 175.080],
    ["M9", 105.180, 181.080],
    ["M9", 105.180, 205.080],
    ["M9", 105.180, 211.080],
    ["M9", 105.180, 217.080],
    ["M9", 105.180, 241.080],
    ["M9", 105.180, 247.080],
    ["M9", 105.180, 25.080],
    ["M9", 105.180, 253.080],
    ["M9", 105.180, 277.080],
    ["M9", 105.180, 283.080],
    ["M9", 105.180, 289.080],
    ["M9", 105.180, 31.080],
    ["M9", 105.180, 37.080],
    ["M9", 105.180, 61.080],
    ["M9", 105.180, 67.080],
    ["M9", 105.180, 73.080],
    ["M9", 105.180, 97.080],
    ["M9", 126.780, 103.080],
    ["M9", 126.780, 109.080],
    ["M9", 126.780, 133.080],
    ["M9", 126.780, 139.080],
    ["M9", 126.780, 169.080],
    ["M9", 126.780, 175.080],
    ["M9", 126.780, 181.080],
    ["M9", 126.780, 205.080],
    ["M9", 126.780, 211.080],
    ["M9", 126.780, 217.080],
    ["M9", 126.780, 241.080],
    ["M9", 126.780, 247.080],
    ["M9", 126.780, 25.080],
    ["M9", 126.780, 253.080],
    ["M9", 126.780, 277.080],
    ["M9", 126.780, 283.080],
    ["M9", 126.780, 289.080],
    ["M9", 126.780, 31.080],
    ["M9", 126.780, 37.080],
    ["M9", 126.780, 61.080],
    ["M9", 126.780, 67.080],
    ["M9", 126.780, 73.080],
    ["M9", 126.780, 97.080],
    ["M9", 137.580, 103.080],
    ["M9", 137.580, 109.080],
    ["M9", 137.580, 133.080],
    ["M9", 137.580, 139.080],
    ["M9", 137.580, 169.080],
    ["M9", 137.580, 175.080],
    ["M9", 137.580, 181.080],
    ["M9", 137.580, 205.080],
    ["M9", 137.580, 211.080],
    ["M9", 137.580, 217.080],
    ["M9", 137.580, 241.080],
    ["M9", 137.580, 247.080],
    ["M9", 137.580, 25.080],
    ["M9", 137.580, 253.080],
    ["M9", 137.580, 277.080],
    ["M9", 137.580, 283.080],
    ["M9", 137.580, 289.080],
    ["M9", 137.580, 31.080],
    ["M9", 137.580, 37.080],
    ["M9", 137.580, 61.080],
    ["M9", 137.580, 67.080],
    ["M9", 137.580, 73.080],
    ["M9", 137.580, 97.080],
    ["M9", 169.980, 103.080],
    ["M9", 169.980, 109.080],
    ["M9", 169.980, 133.080],
    ["M9", 169.980, 139.080],
    ["M9", 169.980, 145.080],
    ["M9", 169.980, 169.080],
    ["M9", 169.980, 175.080],
    ["M9", 169.980, 181.080],
    ["M9", 169.980, 205.080],
    ["M9", 169.980, 97.080],
    ["M9", 171.770, 217.080],
    ["M9", 171.770, 241.080],
    ["M9", 171.770, 247.080],
    ["M9", 171.770, 25.080],
    ["M9", 171.770, 253.080],
    ["M9", 171.770, 277.080],
    ["M9", 171.770, 283.080],
    ["M9", 171.770, 289.080],
    ["M9", 171.770, 31.080],
    ["M9", 171.770, 37.080],
    ["M9", 171.770, 61.080],
    ["M9", 171.770, 67.080],
    ["M9", 171.770, 73.080],
    ["M9", 18.780, 103.080],
    ["M9", 18.780, 109.080],
    ["M9", 18.780, 133.080],
    ["M9", 18.780, 139.080],
    ["M9", 18.780, 169.080],
    ["M9", 18.780, 175.080],
    ["M9", 18.780, 181.080],
    ["M9", 18.780, 205.080],
    ["M9", 18.780, 211.080],
    ["M9", 18.780, 217.080],
    ["M9", 18.780, 241.080],
    ["M9", 18.780, 247.080],
    ["M9", 18.780, 25.080],
    ["M9", 18.780, 253.080],
    ["M9", 18.780, 277.080],
    ["M9", 18.780, 283.080],
    ["M9", 18.780, 289.080],
    ["M9", 18.780, 31.080],
    ["M9", 18.780, 37.080],
    ["M9", 18.780, 61.080],
    ["M9", 18.780, 67.080],
    ["M9", 18.780, 73.080],
    ["M9", 18.780, 97.080],
    ["M9", 202.380, 103.080],
    ["M9", 202.380, 109.080],
    ["M9", 202.380, 133.080],
    ["M9", 202.380, 139.080],
    ["M9", 202.380, 145.080],
    ["M9", 202.380, 169.080],
    ["M9", 202.380, 175.080],
    ["M9", 202.380, 181.080],
    ["M9", 202.380, 205.080],
    ["M9", 202.380, 97.080],
    ["M9", 206.490, 217.080],
    ["M9", 206.490, 241.080],
    ["M9", 206.490, 247.080],
    ["M9", 206.490, 25.080],
    ["M9", 206.490, 253.080],
    ["M9", 206.490, 277.080],
    ["M9", 206.490, 283.080],
    ["M9", 206.490, 289.080],
    ["M9", 206.490, 31.080],
    ["M9", 206.490, 37.080],
    ["M9", 206.490, 61.080],
    ["M9", 206.490, 67.080],
    ["M9", 206.490, 73.080],
    ["M9", 213.180, 103.080],
    ["M9", 213.180, 109.080],
    ["M9", 213.180, 133.080],
    ["M9", 213.180, 139.080],
    ["M9", 213.180, 145.080],
    ["M9", 213.180, 169.080],
    ["M9", 213.180, 175.080],
    ["M9", 213.180, 181.080],
    ["M9", 213.180, 205.080],
    ["M9", 213.180, 97.080],
    ["M9", 234.780, 103.080],
    ["M9", 234.780, 109.080],
    ["M9", 234.780, 133.080],
    ["M9", 234.780, 139.080],
    ["M9", 234.780, 145.080],
    ["M9", 234.780, 169.080],
    ["M9", 234.780, 175.080],
    ["M9", 234.780, 181.080],
    ["M9", 234.780, 205.080],
    ["M9", 234.780, 97.080],
    ["M9", 245.580, 103.080],
    ["M9", 245.580, 109.080],
    ["M9", 245.580, 133.080],
    ["M9", 245.580, 139.080],
    ["M9", 245.580, 145.080],
    ["M9", 245.580, 169.080],
    ["M9", 245.580, 175.080],
    ["M9", 245.580, 181.080],
    ["M9", 245.580, 205.080],
    ["M9", 245.580, 211.080],
    ["M9", 245.580, 217.080],
    ["M9", 245.580, 241.080],
    ["M9", 245.580, 247.080],
    ["M9", 245.580, 25.080],
    ["M9", 245.580, 253.080],
    ["M9", 245.580, 277.080],
    ["M9", 245.580, 283.080],
    ["M9", 245.580, 289.080],
    ["M9", 245.580, 31.080],
    ["M9", 245.580, 37.080],
    ["M9", 245.580, 61.080],
    ["M9", 245.580, 67.080],
    ["M9", 245.580, 73.080],
    ["M9", 245.580, 97.080],
    ["M9", 277.980, 103.080],
    ["M9", 277.980, 109.080],
    ["M9", 277.980, 133.080],
    ["M9", 277.980, 139.080],
    ["M9", 277.980, 145.080],
    ["M9", 277.980, 169.080],
    ["M9", 277.980, 175.080],
    ["M9", 277.980, 181.080],
    ["M9", 277.980, 205.080],
    ["M9", 277.980, 211.080],
    ["M9", 277.980, 217.080],
    ["M9", 277.980, 241.080],
    ["M9", 277.980, 247.080],
    ["M9", 277.980, 25.080],
    ["M9", 277.980, 253.080],
    ["M9", 277.980, 277.080],
    ["M9", 277.980, 283.080],
    ["M9", 277.980, 289.080],
    ["M9", 277.980, 31.080],
    ["M9", 277.980, 37.080],
    ["M9", 277.980, 61.080],
    ["M9", 277.980, 67.080],
    ["M9", 277.980, 73.080],
    ["M9", 277.980, 97.080],
    ["M9", 29.580, 103.080],
    ["M9", 29.580, 109.080],
    ["M9", 29.580, 133.080],
    ["M9", 29.580, 139.080],
    ["M9", 29.580, 169.080],
    ["M9", 29.580, 175.080],
    ["M9", 29.580, 181.080],
    ["M9", 29.580, 205.080],
    ["M9", 29.580, 211.080],
    ["M9", 29.580, 217.080],
    ["M9", 29.580, 241.080],
    ["M9", 29.580, 247.080],
    ["M9", 29.580, 25.080],
    ["M9", 29.580, 253.080],
    ["M9", 29.580, 277.080],
    ["M9", 29.580, 283.080],
    ["M9", 29.580, 289.080],
    ["M9", 29.580, 31.080],
    ["M9", 29.580, 37.080],
    ["M9", 29.580, 61.080],
    ["M9", 29.580, 67.080],
    ["M9", 29.580, 73.080],
    ["M9", 29.580, 97.080],
    ["M9", 310.380, 103.080],
    ["M9", 310.380, 109.080],
    ["M9", 310.380, 133.080],
    ["M9", 310.380, 139.080],
    ["M9", 310.380, 169.080],
    ["M9", 310.380, 175.080],
    ["M9", 310.380, 181.080],
    ["M9", 310.380, 205.080],
    ["M9", 310.380, 211.080],
    ["M9", 310.380, 217.080],
    ["M9", 310.380, 241.080],
    ["M9", 310.380, 247.080],
    ["M9", 310.380, 25.080],
    ["M9", 310.380, 253.080],
    ["M9", 310.380, 277.080],
    ["M9", 310.380, 283.080],
    ["M9", 310.380, 289.080],
    ["M9", 310.380, 31.080],
    ["M9", 310.380, 37.080],
    ["M9", 310.380, 61.080],
    ["M9", 310.380, 67.080],
    ["M9", 310.380, 73.080],
    ["M9", 310.380, 97.080],
    ["M9", 321.180, 103.080],
    ["M9", 321.180, 109.080],
    ["M9", 321.180, 133.080],
    ["M9", 321.180, 139.080],
    ["M9", 321.180, 169.080],
    ["M9", 321.180, 175.080],
    ["M9", 321.180, 181.080],
    ["M9", 321.180, 205.080],
    ["M9", 321.180, 211.080],
    ["M9", 321.180, 217.080],
    ["M9", 321.180, 241.080],
    ["M9", 321.180, 247.080],
    ["M9", 321.180, 25.080],
    ["M9", 321.180, 253.080],
    ["M9", 321.180, 277.080],
    ["M9", 321.180, 283.080],
    ["M9", 321.180, 289.080],
    ["M9", 321.180, 31.080],
    ["M9", 321.180, 37.080],
    ["M9", 321.180, 61.080],
    ["M9", 321.180, 67.080],
    ["M9", 321.180, 73.080],
    ["M9", 321.180, 97.080],
    ["M9", 342.780, 103.080],
    ["M9", 342.780, 109.080],
    ["M9", 342.780, 133.080],
    ["M9", 342.780, 139.080],
    ["M9", 342.780, 169.080],
    ["M9", 342.780, 175.080],
    ["M9", 342.780, 181.080],
    ["M9", 342.780, 205.080],
    ["M9", 342.780, 211.080],
    ["M9", 342.780, 217.080],
    ["M9", 342.780, 241.080],
    ["M9", 342.780, 247.080],
    ["M9", 342.780, 25.080],
    ["M9", 342.780, 253.080],
    ["M9", 342.780, 277.080],
    ["M9", 342.780, 283.080],
    ["M9", 342.780, 289.080],
    ["M9", 342.780, 31.080],
    ["M9", 342.780, 37.080],
    ["M9", 342.780, 61.080],
    ["M9", 342.780, 67.080],
    ["M9", 342.780, 73.080],
    ["M9", 342.780, 97.080],
    ["M9", 353.580, 103.080],
    ["M9", 353.580, 109.080],
    ["M9", 353.580, 133.080],
    ["M9", 353.580, 139.080],
    ["M9", 353.580, 169.080],
    ["M9", 353.580, 175.080],
    ["M9", 353.580, 181.080],
    ["M9", 353.580, 205.080],
    ["M9", 353.580, 211.080],
    ["M9", 353.580, 217.080],
    ["M9", 353.580, 241.080],
    ["M9", 353.580, 247.080],
    ["M9", 353.580, 25.080],
    ["M9", 353.580, 253.080],
    ["M9", 353.580, 277.080],
    ["M9", 353.580, 283.080],
    ["M9", 353.580, 289.080],
    ["M9", 353.580, 31.080],
    ["M9", 353.580, 37.080],
    ["M9", 353.580, 61.080],
    ["M9", 353.580, 67.080],
    ["M9", 353.580, 73.080],
    ["M9", 353.580, 97.080],
    ["M9", 385.980, 103.080],
    ["M9", 385.980, 109.080],
    ["M9", 385.980, 133.080],
    ["M9", 385.980, 139.080],
    ["M9", 385.980, 169.080],
    ["M9", 385.980, 175.080],
    ["M9", 385.980, 181.080],
    ["M9", 385.980, 205.080],
    ["M9", 385.980, 211.080],
    ["M9", 385.980, 217.080],
    ["M9", 385.980, 241.080],
    ["M9", 385.980, 247.080],
    ["M9", 385.980, 25.080],
    ["M9", 385.980, 253.080],
    ["M9", 385.980, 277.080],
    ["M9", 385.980, 283.080],
    ["M9", 385.980, 289.080],
    ["M9", 385.980, 31.080],
    ["M9", 385.980, 37.080],
    ["M9", 385.980, 61.080],
    ["M9", 385.980, 67.080],
    ["M9", 385.980, 73.080],
    ["M9", 385.980, 97.080],
    ["M9", 418.380, 103.080],
    ["M9", 418.380, 109.080],
    ["M9", 418.380, 133.080],
    ["M9", 418.380, 139.080],
    ["M9", 418.380, 169.080],
    ["M9", 418.380, 175.080],
    ["M9", 418.380, 181.080],
    ["M9", 418.380, 205.080],
    ["M9", 418.380, 211.080],
    ["M9", 418.380, 217.080],
    ["M9", 418.380, 241.080],
    ["M9", 418.380, 247.080],
    ["M9", 418.380, 25.080],
    ["M9", 418.380, 253.080],
    ["M9", 418.380, 277.080],
    ["M9", 418.380, 283.080],
    ["M9", 418.380, 289.080],
    ["M9", 418.380, 31.080],
    ["M9", 418.380, 37.080],
    ["M9", 418.380, 61.080],
    ["M9", 418.380, 67.080],
    ["M9", 418.380, 73.080],
    ["M9", 418.380, 97.080],
    ["M9", 429.180, 103.080],
    ["M9", 429.180, 109.080],
    ["M9", 429.180, 133.080],
    ["M9", 429.180, 139.080],
    ["M9", 429.180, 169.080],
    ["M9", 429.180, 175.080],
    ["M9", 429.180, 181.080],
    ["M9", 429.180, 205.080],
    ["M9", 429.180, 211.080],
    ["M9", 429.180, 217.080],
    ["M9", 429.180, 241.080],
    ["M9", 429.180, 247.080],
    ["M9", 429.180, 25.080],
    ["M9", 429.180, 253.080],
    ["M9", 429.180, 277.080],
    ["M9", 429.180, 283.080],
    ["M9", 429.180, 289.080],
    ["M9", 429.180, 31.080],
    ["M9", 429.180, 37.080],
    ["M9", 429.180, 61.080],
    ["M9", 429.180, 67.080],
    ["M9", 429.180, 73.080],
    ["M9", 429.180, 97.080],
    ["M9", 61.980, 103.080],
    ["M9", 61.980, 109.080],
    ["M9", 61.980, 133.080],
    ["M9", 61.980, 139.080],
    ["M9", 61.980, 169.080],
    ["M9", 61.980, 175.080],
    ["M9", 61.980, 181.080],
    ["M9", 61.980, 205.080],
    ["M9", 61.980, 211.080],
    ["M9", 61.980, 217.080],
    ["M9", 61.980, 241.080],
    ["M9", 61.980, 247.080],
    ["M9", 61.980, 25.080],
    ["M9", 61.980, 253.080],
    ["M9", 61.980, 277.080],
    ["M9", 61.980, 283.080],
    ["M9", 61.980, 289.080],
    ["M9", 61.980, 31.080],
    ["M9", 61.980, 37.080],
    ["M9", 61.980, 61.080],
    ["M9", 61.980, 67.080],
    ["M9", 61.980, 73.080],
    ["M9", 61.980, 97.080],
    ["M9", 94.380, 103.080],
    ["M9", 94.380, 109.080],
    ["M9", 94.380, 133.080],
    ["M9", 94.380, 139.080],
    ["M9", 94.380, 169.080],
    ["M9", 94.380, 175.080],
    ["M9", 94.380, 181.080],
    ["M9", 94.380, 205.080],
    ["M9", 94.380, 211.080],
    ["M9", 94.380, 217.080],
    ["M9", 94.380, 241.080],
    ["M9", 94.380, 247.080],
    ["M9", 94.380, 25.080],
    ["M9", 94.380, 253.080],
    ["M9", 94.380, 277.080],
    ["M9", 94.380, 283.080],
    ["M9", 94.380, 289.080],
    ["M9", 94.380, 31.080],
    ["M9", 94.380, 37.080],
    ["M9", 94.380, 61.080],
    ["M9", 94.380, 67.080],
    ["M9", 94.380, 73.080],
    ["M9", 94.380, 97.080]
]
