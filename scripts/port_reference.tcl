# Port budget reference of sign-off

# The sign-off helper's own at_mean_arrival falls back, in the router's timer, to rising-edge flops alone, so a
# clock whose only registers are latches (the quad's tx_clk) counts from its pin there. Sign-off counts from the
# register nearest the mean arrival of all the clock's flops and latches. Sourcing this file before read_sdc puts
# the second rule in place of the first each time the helper is sourced.
namespace eval port_reference {
    variable helper /opt/signoff/sdc.tcl
    variable chosen {}
}

# Latencies of one register clock pin
# Both are midway between early and late: the first at the pin's active edge, the second at a rising edge from a
# rising clock edge. Either is empty where no clock path reaches the pin that way.
proc port_reference::latencies {pin clock active edges scene} {
    set command [list report_arrival -digits 6 $pin]
    if {$scene ne ""} { set command [linsert $command 1 -scene $scene] }
    with_output_to_variable text $command
    set arrivals {}
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name mark rise_early rise_late fall_early fall_late]
            && $name eq $clock} {
            dict set arrivals $mark r [list $rise_early $rise_late]
            dict set arrivals $mark f [list $fall_early $fall_late]
        }
    }

    # Find the pin edge that the active clock edge reaches, then take every clock edge that reaches it
    set reached {}
    if {[dict exists $arrivals $active]} {
        foreach transition {r f} {
            if {[lindex [dict get $arrivals $active $transition] 0] ne "---"} { lappend reached $transition }
        }
    }
    set active_latency {}
    if {[llength $reached] == 1} {
        set early {}
        set late {}
        dict for {mark transitions} $arrivals {
            lassign [dict get $transitions $reached] first last
            if {$first eq "---"} continue
            set offset [dict get $edges $mark]
            lappend early [expr {$first - $offset}]
            lappend late [expr {$last - $offset}]
        }
        set active_latency [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0}]
    } elseif {[llength $reached] > 1} {
        error "port reference: [get_full_name $pin] takes $clock on both edges"
    }

    set rising_latency {}
    if {[dict exists $arrivals ^] && [lindex [dict get $arrivals ^ r] 0] ne "---"} {
        lassign [dict get $arrivals ^ r] first last
        set rising_latency [expr {($first + $last) / 2.0 - [dict get $edges ^]}]
    }
    return [list $active_latency $rising_latency]
}

# Register nearest the mean arrival of a clock
# It returns {pin latency mean count}, or nothing for a clock without registers. Macros and registers that drive a
# clock are no sinks of the tree and are left out. With several corners loaded, the latency and the mean hold one
# value a corner, and the register is the one whose worst distance from its corner's mean is least.
proc port_reference::measure {clock} {
    set object [lindex [get_clocks $clock] 0]
    set name [get_name $object]
    if {![info exists ::clock_tree_built] || !$::clock_tree_built || ![get_property $object is_propagated]} {
        return {}
    }
    lassign [lmap time [$object waveform] { sta::time_sta_ui $time }] rise fall
    set edges [dict create ^ $rise v $fall]
    set scenes [lmap scene [sta::scenes] { $scene name }]
    if {[llength $scenes] < 2} { set scenes {{}} }

    # Collect the latency of every flop and latch at each corner, with its active clock edge
    set sinks {}
    foreach {option active} {-rise_clock ^ -fall_clock v} {
        foreach pin [all_registers $option $name -clock_pins] {
            set cell [$pin instance]
            if {[get_property $cell is_macro]} continue
            if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
            set latencies {}
            foreach scene $scenes {
                lappend latencies [latencies $pin $name $active $edges $scene]
            }
            if {"" in [lmap item $latencies { lindex $item 0 }]} continue
            dict set sinks [get_full_name $pin] $latencies
        }
    }
    if {![dict size $sinks]} { return {} }

    # Pick the rising-edge register nearest the mean, the first by name among equals
    set means {}
    for {set index 0} {$index < [llength $scenes]} {incr index} {
        set times [lmap item [dict values $sinks] { lindex $item $index 0 }]
        lappend means [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    }
    set ranked {}
    dict for {pin latencies} $sinks {
        set risings [lmap item $latencies { lindex $item 1 }]
        if {"" in $risings} continue
        set off [tcl::mathfunc::max {*}[lmap rising $risings mean $means { expr {abs($rising - $mean)} }]]
        lappend ranked [list $off $pin $risings]
    }
    if {![llength $ranked]} { error "port reference: $name reaches no register on a rising edge" }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off pin risings
    return [list $pin $risings $means [dict size $sinks]]
}

# Where a clock's port budgets count from, one line a clock
proc port_reference::describe {name found} {
    if {![llength $found]} { return "port reference: $name from its pin, no register" }
    lassign $found pin risings means count
    set scenes [lmap scene [sta::scenes] { $scene name }]
    if {[llength $risings] < 2} {
        return [format "port reference: %s from %s at %.1f ps, mean %.1f ps over %d registers" $name $pin $risings $means $count]
    }
    set figures [lmap scene $scenes rising $risings mean $means { format "%.1f ps at %s (mean %.1f ps)" $rising $scene $mean }]
    return [format "port reference: %s from %s, %s, over %d registers" $name $pin [join $figures ", "] $count]
}

# Delay options of a clock
proc port_reference::words {clock} {
    variable chosen
    set name [get_name [lindex [get_clocks $clock] 0]]
    if {![dict exists $chosen $name]} {
        dict set chosen $name [measure $name]
        puts [describe $name [dict get $chosen $name]]
    }
    set found [dict get $chosen $name]
    if {![llength $found]} { return [list -clock $name] }
    return [list -clock $name -reference_pin [get_pins [lindex $found 0]]]
}

# Take over the helper's at_mean_arrival
proc port_reference::replace {command code result operation} {
    variable helper
    if {[file normalize [lindex $command end]] ne [file normalize $helper]} return
    if {[info commands ::at_mean_arrival] eq ""} { error "port reference: $helper defines no at_mean_arrival" }
    variable chosen {}
    proc ::at_mean_arrival {clock} { port_reference::words $clock }
}
trace add execution source leave port_reference::replace
