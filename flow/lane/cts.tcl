# Lane clock trees

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
open_stage_corners 5_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the core_clk, tx_clk and rx_clk trees from LVT buffers
# core_clk meets the lane's gate first, and the tree below the gate is balanced against the link-state flops
# ahead of it, so the gate's enable leaves its flop at leaf time.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
    -sink_clustering_size 24 -sink_clustering_max_diameter 20 -max_sink_slew 70 -max_skew 40

# Time the built tree and repair setup, then hold at the fast corner
# The hold margin covers the few picoseconds that the flat quad reads worse than the lane alone.
read_constraints_after_tree
estimate_parasitics -placement

# Order each scan chain from its latest tree leaf to its earliest
source [file join [file dirname [info script]] .. common scan_order.tcl]
order_scan_chains [concat {*}[dict values $scan_chains]] $sync_first_stages
estimate_parasitics -placement
report_stage 6_cts_tree
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15

# Legalize, and connect the supplies of the new cells
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_stage 6_cts
save_stage 6_cts
