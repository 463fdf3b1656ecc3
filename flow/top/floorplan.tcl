# Quad floorplan

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]

# Read the kit, the macros and the netlist
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

# Size the die from the bands of the plan
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margin
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$die dx]]
set core_left [ord::dbu_to_microns [$core xMin]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
puts "floorplan: die [format %.3f $width] x [format %.3f [ord::dbu_to_microns [$die dy]]] um"

proc instances_of {master_pattern {name_pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Snap a place in microns to the site grid of the core
proc on_sites {x} {
    global core_left site_width
    return [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
}

# Place the lanes along the south edge in SerDes order
# Four lanes and three channels are centred on the die, above the strip of port buffers.
set lanes [instances_of spl_lane]
if {[llength $lanes] != 4} {
    error "floorplan: expected four lanes, found [llength $lanes]"
}
set lane_width [ord::dbu_to_microns [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [ord::dbu_to_microns [[[lindex $lanes 0] getMaster] getHeight]]
set lane_y [expr {$port_strip_rows * $row_height}]
set west_margin [expr {($width - 4 * $lane_width - 3 * $lane_channel) / 2}]
set columns {}
foreach lane $lanes {
    set index [llength $columns]
    set x [on_sites [expr {$west_margin + $index * ($lane_width + $lane_channel)}]]
    place_macro -macro_name [$lane getName] -location [list $x $lane_y] -orientation R0
    lappend columns $x
    puts "floorplan: [$lane getName] at [format %.3f $x] [format %.3f $lane_y]"
}

# Place each lane's buffers at the ends of its column, pins facing the controllers between them
# The inner SRAMs of lanes 1 and 2 sit further in, to leave room for the tracker pair at the centre.
set band_y [expr {$lane_y + $lane_height + $spine_channel_rows * $row_height}]
foreach lane $lanes x $columns index {0 1 2 3} {
    set receive [instances_of fakeram_256x128 [format $receive_buffers $index]]
    set transmit [instances_of fakeram_256x128 [format $transmit_buffers $index]]
    if {[llength $receive] != 1 || [llength $transmit] != 1} {
        error "floorplan: lane $index needs one receive and one transmit buffer SRAM"
    }
    set sram_width [ord::dbu_to_microns [[[lindex $receive 0] getMaster] getWidth]]
    set receive_inset [expr {$index == 2 ? $sram_inset_centre : $sram_inset}]
    set transmit_inset [expr {$index == 1 ? $sram_inset_centre : $sram_inset}]
    place_macro -macro_name [[lindex $receive 0] getName] -location [list [on_sites [expr {$x + $receive_inset}]] $band_y] -orientation MY
    place_macro -macro_name [[lindex $transmit 0] getName] \
        -location [list [on_sites [expr {$x + $lane_width - $transmit_inset - $sram_width}]] $band_y] -orientation R0
}

# The frame buffers' registers take no region
# Their controllers answer the host arbiter and the credit logic at the die's centre in the same cycle, so the
# timing-driven placer keeps them between their SRAMs and the centre. Held in a strip beside each SRAM's pins, they
# took more repair buffers and missed setup at global route (specification, Floorplan).

# Stack the tracker SRAMs at the centre of the buffer band, a few rows apart
# Their pins reach the corners, so a wire to the upper SRAM's lowest pin needs room from the lower one's obstruction.
set trackers [instances_of fakeram_256x64]
set y $band_y
foreach tracker $trackers {
    set tracker_width [ord::dbu_to_microns [[$tracker getMaster] getWidth]]
    place_macro -macro_name [$tracker getName] -location [list [on_sites [expr {($width - $tracker_width) / 2}]] $y] -orientation R0
    set y [expr {$y + [ord::dbu_to_microns [[$tracker getMaster] getHeight]] + $tracker_gap_rows * $row_height}]
}

# Fix the buffer region's clock gate at the centre of the spine channel, with its enable flop beside it
# The trunk taps the gate there on its way between the lanes and the buffer band.
set spine_y [expr {$lane_y + $lane_height + $spine_channel_rows * $row_height / 2}]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        fix_gate_and_enable $inst [expr {$width / 2}] $spine_y
    }
}

# Put each lane's SerDes pins under it, receive west and transmit east, with its recovered clock
foreach x $columns index {0 1 2 3} {
    set_io_pin_constraint -pin_names [port_names [list phy_rx${index}_* rx_rst_n$index]] \
        -region bottom:[expr {$x + 0.02 * $lane_width}]-[expr {$x + 0.48 * $lane_width}]
    set_io_pin_constraint -pin_names rx_clk$index -region bottom:[expr {$x + 0.24 * $lane_width}]-[expr {$x + 0.26 * $lane_width}]
    set_io_pin_constraint -pin_names [port_names phy_tx${index}_*] \
        -region bottom:[expr {$x + 0.52 * $lane_width}]-[expr {$x + 0.98 * $lane_width}]
}

# Bring tx_clk in through the centre channel, up to its spine above the lanes
set centre_channel [expr {[lindex $columns 1] + $lane_width + $lane_channel / 2}]
set_io_pin_constraint -pin_names {tx_clk tx_rst_n} -region bottom:[expr {$centre_channel - 3}]-[expr {$centre_channel + 3}]

# Centre the host streams, register port and core_clk on the north edge
set_io_pin_constraint -pin_names core_clk -region top:[expr {0.49 * $width}]-[expr {0.51 * $width}]
set_io_pin_constraint -pin_names [port_names {m_axis_*}] -region top:[expr {0.30 * $width}]-[expr {0.48 * $width}]
set_io_pin_constraint -pin_names [port_names {s_axis_*}] -region top:[expr {0.52 * $width}]-[expr {0.70 * $width}]
set_io_pin_constraint -pin_names [port_names {reg_* core_rst_n test_mode scan_en scan_in* scan_out*}] \
    -region top:[expr {0.40 * $width}]-[expr {0.60 * $width}]

# Place the pins clear of the top's M5 straps, which reach both edges once the grid is built
set exclusions [strap_exclusions $strap_offset $strap_pitch $strap_width $strap_spacing 0.2]
place_pins -hor_layers M4 -ver_layers $pin_layer {*}$exclusions

# Insert tap and end cells, cutting rows around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 1_floorplan
