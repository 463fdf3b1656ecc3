# Quad global placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
open_stage 3_power

# Place by timing around the fixed lanes and SRAMs
# The placer's own repairs on rough places stay out of the netlist, as in the lane. Every path between a cluster and
# the centre now has a whole cycle, so the placement stage's repairs on final places serve the quad better.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

save_stage 4_global
