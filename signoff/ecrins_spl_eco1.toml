include = ["signoff/ecrins_spl.limits.toml", "signoff/ecrins_spl.common.toml"]
design = "designs/ecrins_spl_eco1.json"

# Patched RTL and its synthesis, and the changed layout
[files]
synth = "build/eco1/synth/ecrins_spl.v"
def = "build/eco1/final/ecrins_spl.def"
gds = "build/eco1/final/ecrins_spl.gds"

# Release 1.1's finished quad, as make rebuilds it
[frozen]
start = "build/ecrins_spl/final/ecrins_spl.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "ECO 1 adds one AND gate to each transmit buffer's empty flag and reroutes only the nets that it touches"
except = []

# Cells changed by the ECO
[[goal]]
figure = "cells_added"
max = 4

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
