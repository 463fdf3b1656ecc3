# Constraints with a changed setup uncertainty

# Lower core_clk's setup uncertainty to 20 ps
s/^set_clock_uncertainty -setup [0-9.]* core_clk$/set_clock_uncertainty -setup 20.0000 core_clk/
