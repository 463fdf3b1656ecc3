# Slow and fast corners for the stages after placement

# Count the port budgets from sign-off's register once the tree is built
# The sign-off helper alone counts a clock whose registers are all latches (the quad's tx_clk) from its pin.
source [file join [file dirname [info script]] .. .. scripts port_reference.tcl]

# Read the slow and fast libraries into a corner each
# Hold is repaired at the fast corner and setup at the slow one, so both stay loaded from the clock tree on.
proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4_ASAP7* *DFFLQx4_ASAP7*}
}

# Open a saved stage at both corners, with the clocks propagated once the tree is built
proc open_stage_corners {name {tree_built 0}} {
    read_db [file join $::env(BUILD_DIR) $name $::env(DESIGN_NAME).odb]
    read_corner_libraries
    set ::clock_tree_built $tree_built
    read_constraints
    set_clock_wires
}

# Estimate clock wires on M5
# The kit's default clock wire resistance is that of the lowest layers, while the trees run on M4 and M5.
proc set_clock_wires {} {
    set_wire_rc -clock -layer M5
}

# Read the constraints again with the clocks propagated through the built tree
proc read_constraints_after_tree {} {
    set ::clock_tree_built 1
    read_constraints
    set_clock_wires
}

# Write the slack, hold and clock figures of a stage
proc report_stage {name} {
    set reports [file join $::env(BUILD_DIR) reports]
    file mkdir $reports
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${name}_setup.txt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/${name}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.txt
    with_output_to_variable latency {
        foreach corner {slow fast} {
            puts "Clock latency at the $corner corner"
            report_clock_latency -corner $corner -digits 1
        }
    }
    with_output_to_variable skew { report_clock_skew -digits 1 }
    set summary [open $reports/${name}_summary.txt w]
    foreach corner {slow fast} {
        puts $summary [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
            [expr {min(0, [worst_slack -max -corner $corner])}] [total_negative_slack -max -corner $corner] \
            [expr {min(0, [worst_slack -min -corner $corner])}] [total_negative_slack -min -corner $corner]]
    }
    puts $summary [format "worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]
    dict for {clock found} $::port_reference::chosen {
        puts $summary [port_reference::describe $clock $found]
    }
    puts $summary $latency
    puts $summary $skew
    close $summary
    puts [read [open $reports/${name}_summary.txt]]
}
