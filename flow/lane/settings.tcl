# Lane layout settings

# Floorplan
set site asap7sc7p5t
set core_rows 166
set core_sites 2233
set core_margin {0 0 0.108 0.108}
set pin_layer M5
set target_utilisation 58

# Tap cells
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_layer M5
set strap_width 0.216
set strap_spacing 0.144
set strap_pitch 5.4
set strap_offset 0.6

# Routing layers
set signal_layers M2-M5
set clock_layers M4-M5

# Global placement
set place_density 0.62

# Spare groups, columns and rows over the core
set spare_grid {5 3}

# Scan chains
set core_chains 4
set scan_chains {core_clk {0 1 2 3} tx_clk {4} rx_clk {5}}
set sync_first_stages {*first_stage*}
