# Modes, blocks, ports and crossings of the quad, shared by its configurations

[[mode]]
name = "func"
sdc = ["constraints/ecrins_spl.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ecrins_spl.sdc"]
vars = { MODE = "shift" }

# Hardened lane, placed four times
[[macro]]
name = "spl_lane"
lef = "build/spl_lane/views/spl_lane.lef"
gds = "build/spl_lane/final/spl_lane.gds"
lib = { slow = "build/spl_lane/views/spl_lane_slow.lib", typical = "build/spl_lane/views/spl_lane_typical.lib", fast = "build/spl_lane/views/spl_lane_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan shift keeps the functional port budgets, so no port is left unconstrained there
[[timing.port]]
name = "phy_rx*"
modes = ["shift"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = "phy_tx*"
modes = ["shift"]
output_ns = [0.0, 0.83]

[[timing.port]]
name = ["m_axis_*", "s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

# Scan flops and chains are added after floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched by location after global placement, through the lanes' scan inputs, which the RTL ties to 0"

# Lockup latches where the lanes' scan segments join the quad's chains
[[allow]]
what = "latch"
names = ["u_lane*_lockup_*"]
reason = "a lockup latch at each join of two chain segments holds the data for half a cycle of clock skew between the levels"

# Host transmit stream bits that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["s_axis_tkeep[0]", "s_axis_tkeep[1]", "s_axis_tkeep[2]", "s_axis_tkeep[3]", "s_axis_tkeep[5]", "s_axis_tkeep[6]", "s_axis_tkeep[7]", "s_axis_tuser"]
reason = "frames are whole dwords, so only tkeep[4] (the upper dword of a beat) carries information, and tuser must be 0"

# Crossings at the quad
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_reset.first_stage", "u_clock_reset.u_core_reset.second_stage"]
reason = "the quad's core reset is released through its two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "tx_rst_n", "rx_rst_n*"]
to = ["u_lane*.core_rst_n", "u_lane*.tx_rst_n", "u_lane*.rx_rst_n"]
reason = "each lane releases its resets through reset synchronizers of its own, which the lane's sign-off judges"

[[crossing]]
scheme = "other"
from = ["u_reg_block.cfg_rate", "u_reg_block.cfg_sata"]
to = ["u_lane*.cfg_rate", "u_lane*.cfg_sata"]
reason = "the lane rate and native SATA setting are static while the lane is enabled and are synchronized into tx_clk inside the lane, which the lane's sign-off judges"
