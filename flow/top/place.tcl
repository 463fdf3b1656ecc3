# Quad scan stitching and legal placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
open_stage 4_global
set_routing_layers -signal $signal_layers -clock $clock_layers

# Add the spare groups, their flops on core_clk ahead of the buffer region's gate
set spare_clock_net [[[ord::get_db_block] findBTerm core_clk] getNet]
source [file join [file dirname [info script]] .. common spares.tcl]

# Stitch the chains by location
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# Give each load of a tie cell a tie of its own, beside it
# Constants reach the tracker SRAM, the lanes' lane_id pins and a few flops across the die, and one shared tie
# cell there left slews over 1 ns at those pins.
repair_tie_fanout

# Buffer the ports and repair slew and load
# test_mode and scan_en sit under case analysis, which buffer_ports passes over, so they get their buffers by name.
estimate_parasitics -placement
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
    insert_buffer -net [get_full_name [get_nets -of_objects [get_ports $port]]] -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
repair_design

# Repair the test controls' long wires with their case analysis lifted
# Repair passes over constant nets, and test_mode crosses the die to every lane, whose pins then saw 350 ps slews
# once routed, so these wires are cut at 150 um and held a third inside the limit.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 30 -max_wire_length 150
read_constraints

# Repair setup by sizing, logic rebuilds and threshold swaps, with no new buffers
# The crossings between the clusters and the centre run up to 250 um, and such paths lost 40 to 60 ps from the
# placement's estimate to the global routes. They are repaired with that margin, at a higher area price, because the
# default price stops short of them. Buffering added 3,300 buffers here for a few picoseconds, and without it the
# placement still meets the margin, since the long wires already have their repeaters from repair_design.
source [file join [file dirname [info script]] .. .. tools repair_price.tcl]
set_repair_area_price 20
repair_timing -setup -setup_margin 40 -skip_buffering

# Legalize, and connect the supplies of the cells added since the grid
detailed_placement
global_connect
check_placement -verbose
source [file join [file dirname [info script]] .. common checks.tcl]

save_stage 5_place
source [file join [file dirname [info script]] .. common report.tcl]
