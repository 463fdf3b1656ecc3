# Constraints with the tx_clk port budgets counted from the tx_clk pin

# Drop the reference register from every tx_clk port delay
/-clock \[get_clocks {tx_clk}\]/s/ -reference_pin \[get_pins {[^}]*}\]//
