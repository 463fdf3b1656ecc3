# Synthesis of one level

lassign $argv top out_dir source_list
set blackboxes [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count 4

# Read the slow corner, RVT first so that its units and flops lead
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Bar cells that layout cannot use or that scan must replace
# DFFHQx4 has no scan twin, and the scan swap after the floorplan expects DFFHQN flops only.
# The kit's fractional-drive cells crowd the pins of the rows, so they stay out as in the platform.
set_dont_use [list *DFFHQx4_ASAP7* *DFFLQx4_ASAP7* SDF* *x1p*_ASAP7* *xp*_ASAP7*]

# Read the RTL
set sources {}
foreach line [split [read [open $source_list]] "\n"] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
foreach module $blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $top $sources

# Keep every register of the source by name
# The sign-off RTL check pairs registers by name, so constant, equal and complementary registers must survive.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constrain the functional mode
set ::env(MODE) func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesize
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

# Report
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_wns > $out_dir/wns.txt
report_tns >> $out_dir/wns.txt
puts [read [open $out_dir/results.txt]]
