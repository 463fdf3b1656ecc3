# Quad fill and final views

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] trunk_report.tcl]
open_stage_corners 7_eco 1

# Fill the gaps in the rows, each threshold's implant with its own fillers
# Plain fillers only, because decap cells added after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the final database, DEF and netlist
# The DEF is written before extraction, which drops the router's patches.
save_stage 8_finish
set final [file join $::env(BUILD_DIR) final]
file mkdir $final
write_db [file join $final $::env(DESIGN_NAME).odb]
write_def [file join $final $::env(DESIGN_NAME).def]
write_verilog -remove_cells {FILLER* TAPCELL*} [file join $final $::env(DESIGN_NAME).v]

# Extract and time the finished quad
# Extraction refuses a layout with shorts, which then leaves the SPEF out and times the global routes.
if {[catch {extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
    puts "finish: no extraction, $message"
    estimate_parasitics -global_routing
} else {
    write_spef [file join $final $::env(DESIGN_NAME).spef]
    # Count the port budgets from the extracted tree, as sign-off does
    read_constraints_after_tree
}
report_stage 8_finish
report_trunk 8_finish
