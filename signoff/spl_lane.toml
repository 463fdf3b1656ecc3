include = "signoff/spl_lane.limits.toml"
design = "designs/spl_lane.json"

[files]
synth = "build/spl_lane/synth/spl_lane.v"
def = "build/spl_lane/final/spl_lane.def"
gds = "build/spl_lane/final/spl_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/spl_lane.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/spl_lane.sdc"]
vars = { MODE = "shift" }

# The quad's SRAMs, for the bench that tests the lane where it stands
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Lane port budgets, from the mean clock arrival; the top keeps the rest of each path
[[timing.port]]
name = "phy_rx*"
modes = ["func", "shift"]
input_ns = [0.0, 0.79]

[[timing.port]]
name = "phy_tx*"
modes = ["func", "shift"]
output_ns = [0.0, 0.87]

[[timing.port]]
name = ["rxb_*", "txb_*", "aff_*", "cfg_*", "sts_*", "link_up", "lane_id*"]
modes = ["func", "shift"]
input_ns = [0.03, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

# Scan flops and chains are added after floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched by location after global placement"

# The lane's number is tied by the quad; the lane's function does not depend on its position
[[allow]]
what = "unread_input"
names = ["lane_id"]
reason = "kept as the integration handle of a lane placed four times; no behaviour depends on the position"

# Crossings between core_clk, tx_clk and rx_clk
[[crossing]]
scheme = "synchroniser"
from = ["cfg_rate", "cfg_sata"]
to = ["u_tx_path.u_rate_sync.first_stage", "u_tx_path.u_sata_sync.first_stage"]
reason = "the lane rate and native SATA setting are static while the lane is enabled, and each bit is synchronized on its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_layer.break_flush", "u_link_layer.hold_request", "u_link_layer.receive_smp", "u_link_state.link_ok", "u_rx_path.receive_fifo_hold", "u_rx_path.u_primitive_decode.remote_hold", "u_rx_path.u_receive_fifo.read_code", "u_rx_path.u_receive_fifo.write_code", "u_tx_path.address_toggle", "u_tx_path.frame_toggle", "u_tx_path.hold_toggle", "u_tx_path.u_transmit_fifo.read_code", "u_tx_path.u_transmit_fifo.write_code"]
reason = "single-bit levels and toggles, and frame FIFO pointer codes that change one bit a step"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "rx_rst_n", "tx_rst_n", "u_link_state.link_reset_n", "u_rx_path.u_receive_fifo.read_active", "u_rx_path.u_receive_fifo.write_active", "u_tx_path.u_transmit_fifo.read_active", "u_tx_path.u_transmit_fifo.write_active"]
reason = "each reset enters another clock domain only through two-flop reset synchronizers, whose outputs reset that domain's logic with it and nothing else, and each FIFO side's active flag, which carries a side's reset to the other side, crosses through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tx_path.u_transmit_fifo.storage"]
to = ["u_tx_path.u_transmit_fifo.read_data"]
reason = "transmit FIFO words are read only after the write pointer code has crossed through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_path.u_receive_fifo.storage"]
to = ["u_rx_path.u_receive_fifo.read_data"]
reason = "receive FIFO words are read only after the write pointer code has crossed through its synchronizer"
