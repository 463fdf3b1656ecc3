include = ["signoff/ecrins_spl.limits.toml", "signoff/ecrins_spl.common.toml"]
design = "designs/ecrins_spl_eco1.json"

# Patched RTL and its synthesis, and the changed layout
# To run the patched bench on release 1.1's netlists: -D synth=build/ecrins_spl/synth -D layout=build/ecrins_spl/final
[vars]
synth = "build/eco1/synth"
layout = "build/eco1/final"

[files]
synth = "$synth/ecrins_spl.v"
def = "$layout/ecrins_spl.def"
gds = "$layout/ecrins_spl.gds"

# Release 1.1's finished quad, as make rebuilds it
[frozen]
start = "build/ecrins_spl/final/ecrins_spl.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "ECO 1 adds one AND gate to each transmit buffer's empty flag and reroutes only the nets that it touches"
except = [
    # New AND2 of each lane's transmit buffer: the idle terms AND the inverted beat_valid
    "eco1_beat_and_0", "eco1_beat_and_1", "eco1_beat_and_2", "eco1_beat_and_3",
    # Next-state gate of each empty flag, whose first idle input now comes from the new AND2
    "_48236_", "_48240_", "_48248_", "_48256_",
]

# Nets that the ECO reroutes, which the frozen check counts as nets_rerouted and not as netlist changes:
#   eco1_beat_held_0 to eco1_beat_held_3, new, from the AND2 outputs to the next-state gates
#   net9681, _28186_, _26256_ and _26081_, the idle terms, which now end at the AND2 in place of the gate
#   _06140_, net2430, net2434 and net21422, the inverted beat_valid of lanes 0 to 3, with the AND2 as a new load

# Cells and nets changed by the ECO
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12

# Setup and hold no worse than release 1.1's by more than 5 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0149

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.1289

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.1862

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 4.4512

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 4.6109

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 4.6966

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0329

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.0180

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0040

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.0329

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.0180

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0040
