# Quad power grid

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
open_stage 2_scan

# Connect every cell's and macro's supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build rails, M5 straps for the top's own rows, and the M6 and M7 mesh over everything
# The M6 straps cross the lanes at 10.8 um, inside the 12 um that the lanes' M5 straps were sized for. The M5
# straps come every 5.4 um, as in the lane: at 10.8 um a row cut by an SRAM's halo could run 10.5 um on its thin
# rails to the first strap, and a clock buffer at such a row's end took VSS 2.04% down (limit 2%).
define_pdn_grid -name quad -pins M7
add_pdn_stripe -grid quad -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid quad -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid quad -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid quad -layer M6 -width $mesh_m6_width -spacing $mesh_m6_spacing -pitch $mesh_m6_pitch -offset 2.7
add_pdn_stripe -grid quad -layer M7 -width $mesh_m7_width -spacing $mesh_m7_spacing -pitch $mesh_m7_pitch -offset 5.4
add_pdn_connect -grid quad -layers {M1 M2}
add_pdn_connect -grid quad -layers {M2 M5}
add_pdn_connect -grid quad -layers {M5 M6}
# Space the V6 cuts to the deck's 45 nm, which the default via array breaks
add_pdn_connect -grid quad -layers {M6 M7} -cut_pitch {0.34 0.08}

# Reach the lanes' M5 supply pins from the M6 straps above them
define_pdn_grid -name lanes -macro -cells spl_lane -grid_over_boundary
add_pdn_connect -grid lanes -layers {M5 M6}

# Run M5 straps over the SRAMs to their M4 supply pins
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64} -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid srams -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

save_stage 3_power
