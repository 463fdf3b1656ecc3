# Lane partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned size 24,000 cells; the synthesized count may reach twice that and no more
cells = 48000

# Lane share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0
size_ratio = 1.0

# Lanes route on M1 to M5 only
[routing]
top_layer = "M5"
top_supply_layer = "M5"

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
name = "rx_clk"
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
name = "rx_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

# Lane outline at FRAME_FIFO_DEPTH 32: 120.798 by 44.82 um at 58% utilisation
[[goal]]
figure = "die_area_um2"
max = 5415
