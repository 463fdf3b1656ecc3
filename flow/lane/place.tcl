# Lane scan stitching and legal placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
open_stage 4_global
set_routing_layers -signal $signal_layers -clock $clock_layers

# Add the spare groups, their flops on the gated core_clk
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set spare_clock_net [[$inst findITerm GCLK] getNet]
    }
}
source [file join [file dirname [info script]] .. common spares.tcl]

# Stitch the chains by location
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# Buffer the ports and repair slew and load
# test_mode and scan_en sit under case analysis, which buffer_ports passes over, so they get their buffers by name.
estimate_parasitics -placement
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
    insert_buffer -net [get_full_name [get_nets -of_objects [get_ports $port]]] -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Keep repair off the nets between the ports and their buffers
# Setup repair once split core_rst_n and tx_rst_n behind a new buffer and left a reset gate on the port itself.
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
repair_design

# Repair the test controls with their case analysis lifted
# Repair passes over constant nets, and the scan_en tree then reached 323 ps of slew against the 320 ps limit once
# routed, so its wires are repaired a third inside the limit.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 30
read_constraints

# Repair setup by sizing, buffering and threshold swaps
repair_timing -setup

# Legalize, and connect the supplies of the cells added since the grid
detailed_placement
global_connect
check_placement -verbose
source [file join [file dirname [info script]] .. common checks.tcl]

save_stage 5_place
source [file join [file dirname [info script]] .. common report.tcl]
