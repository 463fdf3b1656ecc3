# Quad global placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
open_stage 3_power

# Place by timing around the fixed lanes and SRAMs
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

save_stage 4_global
