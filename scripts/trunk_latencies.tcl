# core_clk trunk tap latencies at one corner

foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF LIB_FILES SDC_FILE CORNER TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "trunk latencies: $name is not set"
    }
}
foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF SDC_FILE} {
    if {![file readable $::env($name)]} {
        error "trunk latencies: cannot read $name $::env($name)"
    }
}
set corner $::env(CORNER)

# Read the quad flat, each lane by its own netlist and parasitics
puts "trunk latencies: $corner corner"
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ecrins_spl
set ::clock_tree_built 1
set ::MODE func
read_sdc $::env(SDC_FILE)
read_spef $::env(TOP_SPEF)
foreach lane {0 1 2 3} {
    read_spef -path u_lane$lane $::env(LANE_SPEF)
}

# Rising core_clk arrival at a pin, latest and earliest, in ps
proc arrival {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "trunk latencies: no pin $name"
    }
    return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Collect the taps in the order of the tree
set rows {}
lappend rows [list "core_clk pin" core_clk {*}[arrival core_clk]]
lappend rows [list "root buffer output" core_clk_trunk_root_buffer/Y {*}[arrival core_clk_trunk_root_buffer/Y]]
lappend rows [list "centre buffer output" core_clk_trunk_centre_buffer/Y {*}[arrival core_clk_trunk_centre_buffer/Y]]
lappend rows [list "west branch output" core_clk_trunk_west_buffer/Y {*}[arrival core_clk_trunk_west_buffer/Y]]
lappend rows [list "east branch output" core_clk_trunk_east_buffer/Y {*}[arrival core_clk_trunk_east_buffer/Y]]

# Each lane's clock pin, taken at the lane gate's clock input beside it, and the gate's output
foreach lane {0 1 2 3} {
    set gate [get_cells -quiet "u_lane$lane/u_link_state.u_gate.u_cell"]
    if {$gate eq ""} {
        error "trunk latencies: no clock gate in u_lane$lane"
    }
    set gate [get_full_name $gate]
    lappend rows [list "lane $lane clock pin (gate input)" $gate/CLK {*}[arrival $gate/CLK]]
    lappend rows [list "lane $lane gate output" $gate/GCLK {*}[arrival $gate/GCLK]]
}
set buffer_gate [get_full_name [get_cells u_clock_reset.u_buffer_gate.u_cell]]
lappend rows [list "buffer region gate output" $buffer_gate/GCLK {*}[arrival $buffer_gate/GCLK]]
lappend rows [list "top tap buffer output" core_clk_top_tap_buffer/Y {*}[arrival core_clk_top_tap_buffer/Y]]

# Earliest and latest sink over both levels, the SRAM clock pins counted, and the earliest flop
# Clock gates and latches are no sinks of the tree.
set latest {}
set earliest {}
set earliest_flop {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} continue
    set name [get_full_name $pin]
    if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late $name] }
    if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early $name] }
    set memory [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
    if {!$memory && ($earliest_flop eq "" || $early < [lindex $earliest_flop 0])} { set earliest_flop [list $early $name] }
}
lappend rows [list "earliest sink" [lindex $earliest 1] {*}[arrival [lindex $earliest 1]]]
lappend rows [list "earliest flop" [lindex $earliest_flop 1] {*}[arrival [lindex $earliest_flop 1]]]
lappend rows [list "latest sink" [lindex $latest 1] {*}[arrival [lindex $latest 1]]]

# Mean arrival over the quad's own registers of each clock, from which its port budgets count
set means {}
foreach clock {core_clk tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[string match u_lane* [get_full_name $pin]]} continue
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        incr count
    }
    lappend means [list $clock $count [expr {$count ? $total / $count : 0.0}]]
}

# Write the table
set table [open $::env(TABLE) w]
puts $table [format "%-34s %10s %10s  %s" "tap ($corner)" "latest ps" "earliest ps" pin]
foreach row $rows {
    lassign $row label pin late early
    set line [format "%-34s %10.1f %10.1f  %s" $label $late $early $pin]
    puts $table $line
    puts "trunk latencies: $line"
}
foreach mean $means {
    lassign $mean clock count value
    if {$count} {
        set line [format "mean arrival at the quad's own %-8s flops %8.1f ps over %d flops" $clock $value $count]
    } else {
        set line [format "mean arrival at the quad's own %-8s flops     none, the quad has no flop of its own on it" $clock]
    }
    puts $table $line
    puts "trunk latencies: $line"
}
close $table
puts "trunk latencies: wrote $::env(TABLE)"
