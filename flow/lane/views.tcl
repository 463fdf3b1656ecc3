# Lane abstract and timing view

source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. .. scripts port_reference.tcl]

# Read the routed lane with its built tree and extracted wires
set ::writing_views 1
set ::clock_tree_built 1
open_stage final
read_spef [file join $::env(BUILD_DIR) final $::env(DESIGN_NAME).spef]
set folder [file join $::env(BUILD_DIR) views]
file mkdir $folder

# Block every lane layer, so that the top crosses the lane on M6 and above only
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $folder $::env(DESIGN_NAME).lef]
}

# Time the view at this session's corner alone
# With several corners loaded, every view would take the slow corner's clock to output.
set name $::env(DESIGN_NAME)_$::env(VIEW_CORNER)
write_timing_model -library_name $name [file join $folder $name.lib]
