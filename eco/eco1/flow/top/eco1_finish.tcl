# Quad ECO 1, finished layout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]

# Read the start layout with the changed cells and nets spliced in
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_clock_wires
set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports

# Check the spliced wiring against the rules, routing nothing
detailed_route -check_only -output_drc $reports/eco1_final_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7
set violations 0
if {[file exists $reports/eco1_final_drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type} [read [open $reports/eco1_final_drc.rpt]]]
}
puts "eco1: $violations violations in the spliced wiring"
if {$violations > 0} {
    error "eco1: the spliced layout has $violations violations"
}
check_placement -verbose

# Write the final database, DEF and netlist
set final [file join $::env(BUILD_DIR) final]
file mkdir $final
write_db [file join $final $::env(DESIGN_NAME).odb]
write_def [file join $final $::env(DESIGN_NAME).def]
write_verilog -remove_cells {FILLER* TAPCELL*} [file join $final $::env(DESIGN_NAME).v]

# Extract and time the changed quad
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $final $::env(DESIGN_NAME).spef]
read_constraints_after_tree
report_stage eco1

# Report the worst paths through the new cells
set new_pins [get_pins eco1_beat_and_*/Y]
report_checks -through $new_pins -path_delay max -corner slow -group_path_count 4 -endpoint_path_count 1 -digits 1 \
    > $reports/eco1_new_cells_setup.txt
report_checks -through $new_pins -path_delay min -corner fast -group_path_count 4 -endpoint_path_count 1 -digits 1 \
    > $reports/eco1_new_cells_hold.txt
