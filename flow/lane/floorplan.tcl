# Lane floorplan

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]

# Read the kit and the netlist
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

# Size the core from the plan's outline
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margin
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
puts "floorplan: die [format %.3f $width] x [format %.3f [ord::dbu_to_microns [$die dy]]] um"

# Group the north pins by the unit above them
# The receive buffer sits over the west half and the transmit buffer over the east half,
# the register block and the tracker beyond the centre, so their ports meet the lane there.
set north_west [port_names {rxb_* sts_*}]
set north_centre [port_names {aff_* cfg_* link_up lane_id* *_rst_n test_mode scan_en scan_in* scan_out*}]
set north_east [port_names {txb_*}]
set_io_pin_constraint -pin_names $north_west -region top:[expr {0.02 * $width}]-[expr {0.38 * $width}]
set_io_pin_constraint -pin_names $north_centre -region top:[expr {0.30 * $width}]-[expr {0.76 * $width}]
set_io_pin_constraint -pin_names $north_east -region top:[expr {0.70 * $width}]-[expr {0.98 * $width}]

# Place the clock pins beside their sinks
# core_clk enters at the middle of the north edge, where the trunk tap and the lane's gate are planned.
set_io_pin_constraint -pin_names core_clk -region top:[expr {0.49 * $width}]-[expr {0.51 * $width}]
set_io_pin_constraint -pin_names tx_clk -region top:[expr {0.74 * $width}]-[expr {0.76 * $width}]
set_io_pin_constraint -pin_names rx_clk -region bottom:[expr {0.24 * $width}]-[expr {0.26 * $width}]

# Put the SerDes buses on the south edge, receive west and transmit east
set_io_pin_constraint -pin_names [port_names {phy_rx_*}] -region bottom:[expr {0.02 * $width}]-[expr {0.48 * $width}]
set_io_pin_constraint -pin_names [port_names {phy_tx_*}] -region bottom:[expr {0.52 * $width}]-[expr {0.98 * $width}]

# Place the pins clear of the M5 straps, which reach both edges once the grid is built
set exclusions [strap_exclusions $strap_offset $strap_pitch $strap_width $strap_spacing 0.2]
place_pins -hor_layers M4 -ver_layers $pin_layer {*}$exclusions

# Fix the lane's clock gate beside the core_clk pin, with its enable flop next to it
# The enable leaves its flop late in the tree and meets the gate early in it, so the two stay together.
set block [ord::get_db_block]
set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
set pin_y [ord::dbu_to_microns [$clock_pin yMin]]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        fix_gate_and_enable $inst $pin_x [expr {$pin_y - 1.5}]
    }
}

# Insert tap and end cells
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

save_stage 1_floorplan
