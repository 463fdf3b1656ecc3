# Constraints with a hold uncertainty four times the specification's

# Raise core_clk's hold uncertainty to 40 ps
s/^set_clock_uncertainty -hold [0-9.]* core_clk$/set_clock_uncertainty -hold 40.0000 core_clk/
