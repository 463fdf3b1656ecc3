# Lane power grid

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
open_stage 2_scan

# Connect every cell's supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build rails on M1 and M2 and straps on M5
# The straps are the lane's supply pins. The top's M6 straps cross them at 12 um or less.
define_pdn_grid -name lane -pins $strap_layer
add_pdn_stripe -grid lane -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid lane -layer $strap_layer -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers [list M2 $strap_layer]
pdngen

save_stage 3_power
