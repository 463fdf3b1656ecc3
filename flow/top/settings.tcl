# Quad layout settings

# Floorplan
set site asap7sc7p5t
set core_rows 547
set core_sites 9580
set core_margin {0 0 0.108 0.108}
set pin_layer M5
set port_strip_rows 12
set spine_channel_rows 30
set lane_channel 8.0
set lane_channel_max 12.0

# Macros
set macro_halo 2.0
set sram_inset 4.0
set inner_cluster_width 40.0
set cluster_passes 3
set cluster_net_fanout 64
# The outer lanes' clusters drift toward the centre with the placer alone, so they are held in regions; the inner
# ones sit between their SRAMs by themselves, where a region of 36 um left no room for their repair buffers.
set cluster_regions {0 3}
set tracker_gap_rows 4
set receive_buffers {*rx_buffer%d.*}
set transmit_buffers {*tx_buffer%d.*}
set macro_orientations {*rx_buffer* MY *tx_buffer* R0 *tracker* R0 u_lane* R0}

# Tap cells
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_width 0.216
set strap_spacing 0.144
set strap_pitch 5.4
set strap_offset 2.7
set mesh_m6_width 0.288
set mesh_m6_spacing 0.096
set mesh_m6_pitch 10.8
set mesh_m7_width 0.288
set mesh_m7_spacing 0.096
set mesh_m7_pitch 21.6
set sram_strap_width 0.216
set sram_strap_pitch 5.4

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Global placement
set place_density 0.45

# Spare groups, columns and rows over the core
# Most points fall on the lanes and SRAMs, and those left give about 1% of the placed cells as spares.
set spare_grid {12 11}

# Scan chains
set scan_chains {core_clk {0 1 2 3} tx_clk {4} rx_clk0 {5} rx_clk1 {6} rx_clk2 {7} rx_clk3 {8}}
set block_segments {
    0 {0 u_lane0 u_lane1 u_lane2 u_lane3}
    1 {1 u_lane0 u_lane1 u_lane2 u_lane3}
    2 {2 u_lane0 u_lane1 u_lane2 u_lane3}
    3 {3 u_lane0 u_lane1 u_lane2 u_lane3}
    4 {4 u_lane0 u_lane1 u_lane2 u_lane3}
    5 {5 u_lane0}
    6 {5 u_lane1}
    7 {5 u_lane2}
    8 {5 u_lane3}
}
set lockup_latch DLLx1_ASAP7_75t_R
set sync_first_stages {*first_stage*}
