# Flat timing of the quad with its lanes

foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF LIB_FILES SDC_FILE LANE_SDC_FILE MODE CORNER REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat timing: $name is not set"
    }
}
foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF SDC_FILE LANE_SDC_FILE} {
    if {![file readable $::env($name)]} {
        error "flat timing: cannot read $name $::env($name)"
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)

# Read the cells and macros, then both netlists, so that each lane links to its own netlist
puts "flat timing: $mode mode at the $corner corner"
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ecrins_spl
set lanes {}
foreach cell [get_cells -filter "ref_name == spl_lane" *] {
    lappend lanes [get_full_name $cell]
}
set lanes [lsort $lanes]
if {[llength $lanes] != 4} {
    error "flat timing: expected four lane instances, found [llength $lanes]"
}
puts "flat timing: linked ecrins_spl with $lanes"

# Read the quad's constraints with the clocks propagated through the built trees
set ::clock_tree_built 1
set ::MODE $mode
read_sdc $::env(SDC_FILE)

# Bound the crossings inside the lanes as the lane's own constraints do, under the quad's clock names
# The quad's constraints time each lane by its view, so they leave out the lane's clock-to-clock bounds.
set crossings 0
set lane_sdc [open $::env(LANE_SDC_FILE)]
set lines [split [read $lane_sdc] "\n"]
close $lane_sdc
foreach line $lines {
    if {[regexp {^set (rx_core|tx_core|rx_tx) } $line]} {
        eval $line
    }
}
foreach line $lines {
    if {![regexp {^set_(max_delay|false_path) .*-from \[get_clocks [a-z_]+\] -to \[get_clocks [a-z_]+\]} $line]} continue
    foreach lane {0 1 2 3} {
        eval [string map [list "get_clocks rx_clk\]" "get_clocks rx_clk$lane\]"] $line]
        incr crossings
    }
}
if {$crossings == 0} {
    error "flat timing: no clock-to-clock bounds found in $::env(LANE_SDC_FILE)"
}
puts "flat timing: applied $crossings clock-to-clock bounds of the lanes"

# Annotate the quad's nets, then each lane's under its instance
puts "flat timing: reading $::env(TOP_SPEF)"
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
    puts "flat timing: reading $::env(LANE_SPEF) for $lane"
    read_spef -path $lane $::env(LANE_SPEF)
}

# Refuse a run in which some connected net has no parasitics
# Outputs that drive nothing (a full adder's unused carry, unused SRAM read bits) are not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counted 0
set unannotated 0
set open_outputs 0
foreach line [split $annotation "\n"] {
    if {[regexp {Found ([0-9]+) (partially )?unannotated} $line]} {
        incr counted
        continue
    }
    set name [string trim $line]
    if {$name eq "" || [llength $name] != 1} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        incr open_outputs
    } else {
        incr unannotated
        if {$unannotated <= 10} {
            puts "flat timing: no parasitics on [get_full_name $net], driven by $name"
        }
    }
}
if {$counted != 2} {
    error "flat timing: cannot read the parasitic annotation report"
}
puts "flat timing: $unannotated connected drivers without parasitics, $open_outputs outputs without loads left out"

# Write the worst paths, those across a lane boundary first
set report [open $::env(REPORT) w]
puts $report "Flat timing, $mode mode, $corner corner"
foreach delay {max min} {
    with_output_to_variable paths {
        report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -digits 1
    }
    puts $report $paths
    foreach lane $lanes {
        with_output_to_variable paths {
            report_checks -path_delay $delay -through [get_pins $lane/*] -format full_clock_expanded -digits 1
        }
        puts $report "Worst $delay path through the pins of $lane"
        puts $report $paths
    }
}
close $report

# The worst setup between edge-triggered flops, which leaves out the time that the lockup latches borrow
# A latch that borrows shows a slack of exactly zero, so the worst slack over every path says nothing of the
# margin between flops; this figure is reported, not judged.
set flop_paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack \
    -from [all_registers -edge_triggered -clock_pins] -to [all_registers -edge_triggered -data_pins]]
if {[llength $flop_paths] == 0} {
    error "flat timing: no path between edge-triggered flops"
}
set flop_path ""
foreach path $flop_paths {
    if {$flop_path eq "" || [get_property $path slack] < [get_property $flop_path slack]} {
        set flop_path $path
    }
}
puts [format "flat timing: %s %s worst setup between flops %.1f ps, %s to %s" $mode $corner \
    [get_property $flop_path slack] [get_full_name [get_property $flop_path startpoint]] \
    [get_full_name [get_property $flop_path endpoint]]]

# Judge setup and hold over every path
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
set line [format "flat timing: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d nets without parasitics" \
    $mode $corner $setup $setup_total $hold $hold_total $unannotated]
puts $line
# Time borrowed at the lockup latches leaves a slack of exactly zero, so slack is judged to 0.01 ps.
if {$setup < -0.01 || $hold < -0.01 || $unannotated > 0} {
    puts "FLAT TIMING FAIL $mode $corner"
} else {
    puts "FLAT TIMING PASS $mode $corner"
}
