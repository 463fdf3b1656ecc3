# Quad constraints

set mode func
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
if {[info exists ::MODE]} { set mode $::MODE }

# Periods by mode
if {$mode eq "shift"} {
    set core_period 10000
    set tx_period 10000
    set rx_period 10000
} else {
    set core_period 833
    set tx_period 1667
    set rx_period 1667
}

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tx_clk -period $tx_period [get_ports tx_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period $rx_period [get_ports rx_clk$lane]
}
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks {tx_clk rx_clk*}]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so they carry 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Hold the test controls per mode, which opens every clock gate and reset synchronizer in shift
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Neighbour drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set tx [at_mean_arrival tx_clk]

# SerDes receive buses, each on its lane's recovered clock
foreach lane {0 1 2 3} {
    set rx [at_mean_arrival rx_clk$lane]
    set_input_delay {*}$rx -max 750 [get_ports phy_rx${lane}_*]
    set_input_delay {*}$rx -min 0 [get_ports phy_rx${lane}_*]
}

# SerDes transmit buses
set_output_delay {*}$tx -max 830 [get_ports phy_tx*]
set_output_delay {*}$tx -min 0 [get_ports phy_tx*]

# Host streams
set host_inputs [get_ports -filter "direction == input" {m_axis_* s_axis_*}]
set host_outputs [get_ports -filter "direction == output" {m_axis_* s_axis_*}]
set_input_delay {*}$core -max 330 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 330 $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# Register port
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$core -max 460 $register_inputs
set_input_delay {*}$core -min 0 $register_inputs
set_output_delay {*}$core -max 460 $register_outputs
set_output_delay {*}$core -min 0 $register_outputs

# Scan chains, each on its own clock, a tenth of its period outside
set scan_share [expr {0.1 * $core_period}]
set_input_delay {*}$core -max $scan_share [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max $scan_share [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set scan_share [expr {0.1 * $tx_period}]
set_input_delay {*}$tx -max $scan_share [get_ports {scan_in[4]}]
set_input_delay {*}$tx -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$tx -max $scan_share [get_ports {scan_out[4]}]
set_output_delay {*}$tx -min 0 [get_ports {scan_out[4]}]
set scan_share [expr {0.1 * $rx_period}]
foreach lane {0 1 2 3} {
    set rx [at_mean_arrival rx_clk$lane]
    set_input_delay {*}$rx -max $scan_share [get_ports "scan_in\[[expr {5 + $lane}]\]"]
    set_input_delay {*}$rx -min 0 [get_ports "scan_in\[[expr {5 + $lane}]\]"]
    set_output_delay {*}$rx -max $scan_share [get_ports "scan_out\[[expr {5 + $lane}]\]"]
    set_output_delay {*}$rx -min 0 [get_ports "scan_out\[[expr {5 + $lane}]\]"]
}

# Scan paths through the lanes in func mode
# scan_en is 0 in func, so a lane's scan inputs reach only scan muxes that ignore them; the lane's view cannot see that case.
# The lane's equivalence check, with scan_en held at 0 against RTL whose scan inputs drive nothing, proves it.
if {$mode eq "func"} {
    set_false_path -through [get_pins u_lane*/scan_in*]
}

# Clock domain crossings
# The register block's rate and native SATA settings cross into each lane's tx_clk synchronizers, so they are bounded to one core_clk period
set_max_delay -ignore_clock_latency [expr {min($core_period, $tx_period)}] -from [get_clocks core_clk] -to [get_clocks tx_clk]
# The clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# Resets
# Each reset is asynchronous to every clock and reaches only reset synchronizers, at the top and in the lanes, so its
# wire is bounded to one period of its domain
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# tx_rst_n is bounded like the other resets
set_max_delay -ignore_clock_latency $tx_period -from [get_ports tx_rst_n]
# rx_rst_n0 to rx_rst_n3 are bounded like the other resets
set_max_delay -ignore_clock_latency $rx_period -from [get_ports rx_rst_n*]
# The lanes take their resets straight to their own synchronizers, so one period of its domain bounds the top's share of each
set_max_delay -ignore_clock_latency $core_period -to [get_pins u_lane*/core_rst_n]
# The lanes' tx_rst_n pins are bounded like their core_rst_n pins
set_max_delay -ignore_clock_latency $tx_period -to [get_pins u_lane*/tx_rst_n]
# The lanes' rx_rst_n pins are bounded like their core_rst_n pins
set_max_delay -ignore_clock_latency $rx_period -to [get_pins u_lane*/rx_rst_n]
# An asynchronous reset has no hold relation to any clock
set_false_path -hold -from [get_ports {core_rst_n tx_rst_n rx_rst_n*}]
