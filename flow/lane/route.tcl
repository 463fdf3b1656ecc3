# Lane routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
open_stage_corners 6_cts 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports

# Route globally on M2 to M5, keeping a quarter of each layer for the detailed router
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $reports/7_global_congestion.rpt
estimate_parasitics -global_routing
report_stage 7_global_before_repair

# Repair setup and hold on the global routes, rerouting the nets that change
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_global_congestion.rpt
global_connect
estimate_parasitics -global_routing
report_stage 7_global
write_db [file join $::env(BUILD_DIR) 7_route $::env(DESIGN_NAME)_global.odb]

# Stop before detailed routing while setup misses by more than the wires can return
# Setup reads a few tens of picoseconds better once the routes are extracted, so a small miss goes on.
set least_setup_slack -30
if {[worst_slack -max] < $least_setup_slack} {
    error "route: setup slack [format %.1f [worst_slack -max]] ps at global route, below $least_setup_slack ps"
}

# Check antennas on the global routes
# The kit's technology file has no antenna rules and the library no diode, so the check is expected to find nothing.
set antenna_violations [check_antennas -report_file $reports/7_global_antennas.rpt]
if {$antenna_violations > 0} {
    error "route: $antenna_violations antenna violations at global route"
}

# Route in detail
detailed_route -output_drc $reports/7_route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M5 -verbose 1
set router_violations 0
if {[file exists $reports/7_route_drc.rpt]} {
    set router_violations [regexp -all -line {^\s*violation type} [read [open $reports/7_route_drc.rpt]]]
}
puts "route: $router_violations violations left by the router"

# Repair setup on the extracted routes, and hold only where it fails
# The repair keeps 8 ps of hold, because the flat quad reads hold inside a lane a few picoseconds worse than the
# lane alone, and detailed routing took the 10 ps kept at global route down to 3.6 ps.
if {$router_violations == 0} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    source [file join [file dirname [info script]] .. .. tools routed_repair.tcl]
    repair_on_routes 10 8
}
check_antennas -report_file $reports/7_route_antennas.rpt

# Save before extraction, which drops the router's patches
save_stage 7_route

# Time the extracted routes
# Extraction refuses shorts, so a route with violations is timed on its global routes and finished for sign-off to judge.
if {$router_violations == 0} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    puts "route: timing read on the global routes because of the violations left"
    estimate_parasitics -global_routing
}
report_stage 7_route
