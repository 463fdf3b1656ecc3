# Lane global placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
open_stage 3_power

# Place by timing on the lane's own layers
# The placer's own repairs on rough places stay out of the netlist: the placement stage repairs on final places,
# which leaves the lane fewer repair buffers and more setup slack (specification, Sizing).
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

save_stage 4_global
