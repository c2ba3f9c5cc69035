# Margarite-MUD cluster partition: the specification's limits for each hardened cluster.
# Port budgets of the partition follow the top-level budget split and stand in signoff/mud_cluster.toml.

kind = "block"
kit = "asap7"
cells = 144000                      # twice the planned 72,000 cells of one cluster at 16 lanes

[limits]
ir_drop_pct = 0.8                   # the cluster's 1.0% share of the 3% static drop, at 1.25 times peak power

[power]
corner = "SS"                       # every target holds at SS, 0.63 V, 100 C

[routing]
top_layer = "M6"                    # partitions route on M1-M6
top_supply_layer = "M6"

# clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.714                   # 1.4 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0                     # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.020]

# outline: the core that 63% utilization gives the frozen RTL, 270.0 x 189.0 um inside a 1.08 um margin
[[goal]]
figure = "die_area_um2"
max = 52100
