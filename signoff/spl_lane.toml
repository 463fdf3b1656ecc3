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
input_ns = [0.0, 0.40]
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
