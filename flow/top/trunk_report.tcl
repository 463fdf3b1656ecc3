# Trunk tap latencies

# Write the core_clk arrival at each lane clock pin and at the buffer region gate's output
# Latest arrivals are the slow corner's with the late derate, earliest the fast corner's with the early one.
proc report_trunk {name} {
    set taps {u_lane0/core_clk u_lane1/core_clk u_lane2/core_clk u_lane3/core_clk}
    lappend taps {*}[get_full_name [get_pins -of_objects [get_cells -hierarchical *u_buffer_gate.u_cell] -filter "direction == output"]]
    set report [open [file join $::env(BUILD_DIR) reports ${name}_trunk.txt] w]
    puts $report [format "%-45s %10s %10s" tap "latest ps" "earliest ps"]
    set lane_latest {}
    foreach tap $taps {
        set pin [get_pins $tap]
        set latest [get_property $pin arrival_max_rise]
        set earliest [get_property $pin arrival_min_rise]
        puts $report [format "%-45s %10.1f %10.1f" $tap $latest $earliest]
        if {[string match u_lane* $tap]} { lappend lane_latest $latest }
    }
    set spread [expr {[tcl::mathfunc::max {*}$lane_latest] - [tcl::mathfunc::min {*}$lane_latest]}]
    puts $report [format "lane clock pins: latest %.1f ps, spread %.1f ps" [tcl::mathfunc::max {*}$lane_latest] $spread]
    close $report
    puts [read [open [file join $::env(BUILD_DIR) reports ${name}_trunk.txt]]]
}
