# pic_partition: the hardened partition, four copies at the top
kind = "block"
kit = "asap7"
cells = 48000

# share of the 3% static drop budget left to the partition
[limits]
ir_drop_pct = 0.6

# partitions route on M1 to M6 only
[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# outline fixed at RTL freeze, 162.432 x 140.4 um
[[goal]]
figure = "die_area_um2"
min = 22805
max = 22806
