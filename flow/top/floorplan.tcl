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

# Place each lane's two buffer SRAMs facing each other, with the lane's cluster between them
# The outer lanes use their whole column. The inner lanes keep their pairs on the column's outer side, so the centre
# units get the room between them around the tracker SRAMs, under the host and register pins.
set band_y [expr {$lane_y + $lane_height + $spine_channel_rows * $row_height}]
set band_top [ord::dbu_to_microns [$core yMax]]
set cluster_spans {}
foreach lane $lanes x $columns index {0 1 2 3} {
    set receive [instances_of fakeram_256x128 [format $receive_buffers $index]]
    set transmit [instances_of fakeram_256x128 [format $transmit_buffers $index]]
    if {[llength $receive] != 1 || [llength $transmit] != 1} {
        error "floorplan: lane $index needs one receive and one transmit buffer SRAM"
    }
    set sram_width [ord::dbu_to_microns [[[lindex $receive 0] getMaster] getWidth]]
    switch $index {
        1 {
            set receive_x [expr {$x + $sram_inset}]
            set transmit_x [expr {$receive_x + $sram_width + $inner_cluster_width}]
        }
        2 {
            set transmit_x [expr {$x + $lane_width - $sram_inset - $sram_width}]
            set receive_x [expr {$transmit_x - $inner_cluster_width - $sram_width}]
        }
        default {
            set receive_x [expr {$x + $sram_inset}]
            set transmit_x [expr {$x + $lane_width - $sram_inset - $sram_width}]
        }
    }
    set receive_x [on_sites $receive_x]
    set transmit_x [on_sites $transmit_x]
    place_macro -macro_name [[lindex $receive 0] getName] -location [list $receive_x $band_y] -orientation MY
    place_macro -macro_name [[lindex $transmit 0] getName] -location [list $transmit_x $band_y] -orientation R0
    lappend cluster_spans [list [expr {$receive_x + $sram_width + $macro_halo}] [expr {$transmit_x - $macro_halo}]]
}

# Find each lane's cluster
# The netlist is flat and only registers keep their unit's name, so a logic cell joins a cluster when every
# register, SRAM or cluster cell that it shares a net with belongs to that cluster, found over a few passes.
proc unit_of {inst} {
    if {[regexp {^u_(rx|tx)_buffer(\d)[.]} [$inst getName] -> kind lane]} {
        return $lane
    }
    return ""
}
set cluster_of [dict create]
foreach inst [$block getInsts] {
    if {[$inst isBlock] && ![string match fakeram_256x128 [[$inst getMaster] getName]]} continue
    set lane [unit_of $inst]
    if {$lane ne ""} {
        dict set cluster_of [$inst getName] $lane
    }
}
for {set pass 0} {$pass < $cluster_passes} {incr pass} {
    set joined {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cluster_of $name] || [$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
        set lanes_seen {}
        set outside 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
                || [$net getITermCount] > $cluster_net_fanout} continue
            foreach other [$net getITerms] {
                set neighbour [[$other getInst] getName]
                if {$neighbour eq $name} continue
                if {[dict exists $cluster_of $neighbour]} {
                    lappend lanes_seen [dict get $cluster_of $neighbour]
                } elseif {[[$other getInst] isBlock] || [string match {u_*} $neighbour]} {
                    set outside 1
                }
            }
        }
        set lanes_seen [lsort -unique $lanes_seen]
        if {!$outside && [llength $lanes_seen] == 1} {
            lappend joined $name [lindex $lanes_seen 0]
        }
    }
    foreach {name lane} $joined {
        dict set cluster_of $name $lane
    }
}
# Write each cluster's cells, and hold them in a region between the cluster's SRAMs where the settings ask for it
set clusters_file [open $::env(BUILD_DIR)/clusters.txt w]
foreach span $cluster_spans index {0 1 2 3} {
    lassign $span west east
    if {$index in $cluster_regions} {
        set region [odb::dbRegion_create $block cluster$index]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [ord::microns_to_dbu $west] [ord::microns_to_dbu $band_y] \
            [ord::microns_to_dbu $east] [ord::microns_to_dbu $band_top]
    }
    set members 0
    set registers 0
    dict for {name lane} $cluster_of {
        if {$lane != $index} continue
        set inst [$block findInst $name]
        if {[$inst isBlock]} continue
        if {$index in $cluster_regions} {
            $region addInst $inst
        }
        puts $clusters_file "$index $name"
        incr members
        if {[unit_of $inst] ne ""} { incr registers }
    }
    puts [format "floorplan: cluster%d between %.2f and %.2f um has %d cells, %d of them named registers%s" \
        $index $west $east $members $registers [expr {$index in $cluster_regions ? ", held in a region" : ""}]]
}
close $clusters_file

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
