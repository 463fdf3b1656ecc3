# Quad top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned size 15,000 cells of the top's own; the synthesized count may reach twice that and no more
cells = 30000

# Top share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0
size_ratio = 1.0

# The top routes on layers up to M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power counted for static drop
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 1.5

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 1.667
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.667
uncertainty_ns = [0.010, 0.050]

# Scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "tx_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "rx_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

# SerDes receive bus, valid 750 ps after rx_clk
[[timing.port]]
name = "phy_rx*"
modes = ["func"]
input_ns = [0.0, 0.75]

# SerDes transmit bus
[[timing.port]]
name = "phy_tx*"
modes = ["func"]
output_ns = [0.0, 0.83]

# Host streams
[[timing.port]]
name = ["m_axis_*", "s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

# Register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]

# Neighbour drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput at the host streams, bytes per core_clk cycle
[[goal]]
figure = "bench_host_bytes_per_cycle"
min = 7.6

# Quad outline from the depth-32 lane: 517.536 by 147.69 um, about 3.5 to 1
[[goal]]
figure = "die_area_um2"
max = 76435
