# SerDes clocks for one quad

# Name the SerDes instance before sourcing this file when it is not u_serdes
if {![info exists serdes_instance]} {
    set serdes_instance u_serdes
}

# Clocks at the SerDes pins
create_clock -name tx_clk -period 1667 [get_pins $serdes_instance/tx_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 1667 [get_pins $serdes_instance/rx_clk$lane]
}
set_clock_uncertainty -setup 50 [get_clocks {tx_clk rx_clk*}]
set_clock_uncertainty -hold 10 [get_clocks {tx_clk rx_clk*}]
set_propagated_clock [get_clocks {tx_clk rx_clk*}]
