# Lane constraints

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
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks {tx_clk rx_clk}]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test controls per mode, which opens every clock gate and reset synchronizer in shift
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Neighbour drivers and loads
# A timing view of the lane leaves the drivers out, because the top drives the lane's pins itself.
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set tx [at_mean_arrival tx_clk]
set rx [at_mean_arrival rx_clk]

# SerDes receive bus
set_input_delay {*}$rx -max 790 [get_ports phy_rx_*]
set_input_delay {*}$rx -min 0 [get_ports phy_rx_*]

# SerDes transmit bus
set_output_delay {*}$tx -max 870 [get_ports phy_tx_*]
set_output_delay {*}$tx -min 0 [get_ports phy_tx_*]

# Buffer, tracker and register block interfaces on core_clk
set north_inputs [get_ports -filter "direction == input" {rxb_* txb_* aff_* cfg_* lane_id*}]
set north_outputs [get_ports -filter "direction == output" {rxb_* txb_* aff_* sts_* link_up}]
set_input_delay {*}$core -max 400 $north_inputs
# The quad's wires deliver these inputs 30 ps or more after the mean arrival, and the quad times them
# against the lane's view, so the lane keeps no hold padding of its own for the quad's share
set_input_delay {*}$core -min 30 $north_inputs
set_output_delay {*}$core -max 400 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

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
set_input_delay {*}$rx -max $scan_share [get_ports {scan_in[5]}]
set_input_delay {*}$rx -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$rx -max $scan_share [get_ports {scan_out[5]}]
set_output_delay {*}$rx -min 0 [get_ports {scan_out[5]}]

# Resets
# Each reset is asynchronous to every clock and reaches only reset synchronizers of its own domain, which reset
# nothing outside that domain's logic, and the frame FIFOs pass it to their other side through two-flop
# synchronizers, so its wire is bounded to one period of its domain
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# tx_rst_n also reaches the rx_clk reset synchronizer of the link state, whose only load is link_ok, read in
# core_clk through a two-flop synchronizer; the tx_clk period bounds it too
set_max_delay -ignore_clock_latency $tx_period -from [get_ports tx_rst_n]
# rx_rst_n is bounded like the other resets
set_max_delay -ignore_clock_latency $rx_period -from [get_ports rx_rst_n]
# An asynchronous reset has no hold relation to any clock
set_false_path -hold -from [get_ports {core_rst_n tx_rst_n rx_rst_n}]

# Clock domain crossings
# Each crossing is a Gray pointer, a two-flop synchronizer or a FIFO word read once its pointer has crossed,
# so each is bounded to the shorter period of its two clocks and has no hold relation.
set rx_core [expr {min($rx_period, $core_period)}]
set tx_core [expr {min($tx_period, $core_period)}]
set rx_tx [expr {min($rx_period, $tx_period)}]

# Receive FIFO write pointer, its words and the link state, rx_clk into core_clk
set_max_delay -ignore_clock_latency $rx_core -from [get_clocks rx_clk] -to [get_clocks core_clk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# Receive FIFO read pointer, the SMP setting and the link reset, core_clk into rx_clk
set_max_delay -ignore_clock_latency $rx_core -from [get_clocks core_clk] -to [get_clocks rx_clk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Transmit FIFO write pointer and words, the rate and native SATA setting, the HOLD request, the BREAK flush level
# and the link reset, core_clk into tx_clk
# The flush level changes a core_clk cycle before the pointer code of its BREAK, so with this bound it reaches
# tx_clk at most one cycle after that code, which the transmit path allows for.
set_max_delay -ignore_clock_latency $tx_core -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# Transmit FIFO read pointer and the sent-frame and HOLD events, tx_clk into core_clk
set_max_delay -ignore_clock_latency $tx_core -from [get_clocks tx_clk] -to [get_clocks core_clk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# Remote HOLD and the receive FIFO watermark, rx_clk into tx_clk
set_max_delay -ignore_clock_latency $rx_tx -from [get_clocks rx_clk] -to [get_clocks tx_clk]
# Asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks tx_clk]
