# Lane abstract and timing view

source [file join [file dirname [info script]] .. common open.tcl]
set ::writing_views 1
open_stage 5_place
set folder [file join $::env(BUILD_DIR) views]
file mkdir $folder

# Block every lane layer, so that the top crosses the lane on M6 and above only
write_abstract_lef -bloat_occupied_layers [file join $folder $::env(DESIGN_NAME).lef]

# Time the view at the slow corner
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN_NAME)_slow [file join $folder $::env(DESIGN_NAME)_slow.lib]
