# Scan chain order by clock arrival

# A cell that passes its one input on, such as a buffer or an inverter that repair put on a scan hop
proc scan_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} { return 0 }
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
    }
    return [expr {$inputs == 1}]
}

proc scan_repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

proc scan_net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

# Walk a chain back from its scan_out port to its scan_in port
# Each element is {flop inst}, {latch inst}, {block inst segment} or {end pin}, in shift order.
proc scan_chain_elements {chain} {
    set block [ord::get_db_block]
    set pin [$block findBTerm "scan_out\[$chain\]"]
    if {$pin eq "NULL"} {
        error "scan order: no port scan_out\[$chain\]"
    }
    set elements [list [list end $pin]]
    for {set step 0} {$step < 100000} {incr step} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            error "scan order: chain $chain is open at [$pin getName]"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_in\[$chain\]"} {
                    return [lreverse $elements]
                }
            }
            error "scan order: chain $chain reaches net [$net getName], which nothing drives"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            lappend elements [list flop $inst]
            set pin [$inst findITerm SI]
        } elseif {[string match DLL* $master] || [string match DHL* $master]} {
            lappend elements [list latch $inst]
            set pin [$inst findITerm D]
        } elseif {[[$inst getMaster] isBlock]} {
            set output [[$driver getMTerm] getName]
            if {![regexp {^scan_out\[([0-9]+)\]$} $output -> segment]} {
                error "scan order: chain $chain reaches [$inst getName]/$output"
            }
            lappend elements [list block $inst $segment]
            set pin [$inst findITerm "scan_in\[$segment\]"]
        } elseif {[scan_repeater $inst]} {
            set pin [scan_repeater_input $inst]
        } else {
            error "scan order: chain $chain reaches [$inst getName] ($master)"
        }
    }
    error "scan order: chain $chain does not reach its scan_in port"
}

# Step back from a chain pin over the repeaters that feed nothing else
# The returned pin is the one to move when the flop ahead of it changes.
proc scan_end_pin {pin} {
    while {1} {
        set net [$pin getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![scan_repeater [$driver getInst]] || [scan_net_loads $net] != 1} {
            return $pin
        }
        set pin [scan_repeater_input [$driver getInst]]
    }
}

# Remove the repeaters that a rewired chain left without loads, and count them
proc scan_drop_dead {net} {
    set removed 0
    while {$net ne "NULL" && [scan_net_loads $net] == 0 && ![$net isDoNotTouch]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            break
        }
        set inst [$driver getInst]
        if {![scan_repeater $inst] || [$inst isDoNotTouch]} break
        set next [[scan_repeater_input $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
    return $removed
}

proc scan_flop_point {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc scan_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Count leaf changes, hops into a later clock and hop wire along one order
proc scan_order_figures {order leaf arrival point} {
    set changes 0
    set late 0
    set wire 0.0
    for {set i 1} {$i < [llength $order]} {incr i} {
        set from [lindex $order [expr {$i - 1}]]
        set to [lindex $order $i]
        if {[dict get $leaf $from] ne [dict get $leaf $to]} { incr changes }
        if {[dict get $arrival $to] - [dict get $arrival $from] > 1.0} { incr late }
        lassign [dict get $point $from] x0 y0
        lassign [dict get $point $to] x1 y1
        set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return [list $changes $late $wire]
}

# Order one run of flops: leaves by decreasing clock arrival, each leaf walked from the nearest flop onward
proc scan_run_order {flops leaf arrival point sync_first_stages {early_head 0}} {
    set groups [dict create]
    foreach inst $flops {
        dict lappend groups [dict get $leaf $inst] $inst
    }
    set ranked {}
    dict for {net members} $groups {
        set total 0.0
        foreach inst $members {
            set total [expr {$total + [dict get $arrival $inst]}]
        }
        lappend ranked [list $net [expr {$total / [llength $members]}]]
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]

    # Behind a scan input port, start on the earliest leaf, whose hold the port's least delay meets
    if {$early_head} {
        set ranked [concat [list [lindex $ranked end]] [lrange $ranked 0 end-1]]
    }
    set order {}
    lassign [dict get $point [lindex $flops 0]] x y
    foreach entry $ranked {
        set left [dict get $groups [lindex $entry 0]]
        while {[llength $left]} {
            set best -1
            set best_distance 0.0
            for {set i 0} {$i < [llength $left]} {incr i} {
                lassign [dict get $point [lindex $left $i]] px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best < 0 || $distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            set inst [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order $inst
            lassign [dict get $point $inst] x y
        }
    }

    # Keep a synchronizer's first stage off the end, as the stitch does
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
        if {![scan_matches [[lindex $order $i] getName] $sync_first_stages]} break
    }
    if {$i >= 0 && $i < [llength $order] - 1} {
        set inst [lindex $order $i]
        set order [lreplace $order $i $i]
        lappend order $inst
    }
    return $order
}

# Reorder each chain's flops by the clock arrival of their tree leaves
# Run it after the tree is built and timed, and before hold repair. Only the SI pins and the pin after each run of
# flops move, so every chain keeps its flops, lockup latches and block segments. A hop from a later leaf to an
# earlier or equal one meets hold without buffers, where the stitch's hops into later leaves need them.
proc order_scan_chains {chains sync_first_stages {early_head 0}} {
    set block [ord::get_db_block]
    set report {}
    foreach chain $chains {
        set elements [scan_chain_elements $chain]

        # Split the chain into runs of flops between latches, block segments and ports
        set runs {}
        set run {}
        set ahead {end}
        foreach element $elements {
            if {[lindex $element 0] eq "flop"} {
                lappend run [lindex $element 1]
                continue
            }
            if {[llength $run]} {
                lappend runs [list $run $element [expr {[lindex $ahead 0] eq "end"}]]
                set run {}
            }
            set ahead $element
        }

        set line "scan order: chain $chain"
        foreach entry $runs {
            lassign $entry flops next behind_port

            # Read each flop's tree leaf, early clock arrival and place
            set leaf [dict create]
            set arrival [dict create]
            set point [dict create]
            foreach inst $flops {
                set clock [$inst findITerm CLK]
                dict set leaf $inst [[$clock getNet] getName]
                set arrival_ps [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
                if {![string is double -strict $arrival_ps]} {
                    error "scan order: no clock arrival at [$inst getName]/CLK"
                }
                dict set arrival $inst $arrival_ps
                dict set point $inst [scan_flop_point $inst]
            }
            set before [scan_order_figures $flops $leaf $arrival $point]
            set order [scan_run_order $flops $leaf $arrival $point $sync_first_stages [expr {$early_head && $behind_port}]]
            set after [scan_order_figures $order $leaf $arrival $point]

            # Find the net ahead of the run and the pin behind it
            set head [[[lindex $flops 0] findITerm SI] getNet]
            if {[lindex $next 0] eq "end"} {
                set tail [scan_end_pin [lindex $next 1]]
            } elseif {[lindex $next 0] eq "latch"} {
                set tail [scan_end_pin [[lindex $next 1] findITerm D]]
            } else {
                set tail [scan_end_pin [[lindex $next 1] findITerm "scan_in\[[lindex $next 2]\]"]]
            }

            # Rewire the SI pins in the new order, then the pin behind the run
            set old_nets [list [$tail getNet]]
            set net $head
            foreach inst $order {
                set input [$inst findITerm SI]
                lappend old_nets [$input getNet]
                $input disconnect
                $input connect $net
                set output [$inst findITerm QN]
                set net [$output getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[$inst getName]_QN_scan"]
                    $output connect $net
                }
            }
            $tail disconnect
            $tail connect $net
            set removed 0
            foreach old [lsort -unique $old_nets] {
                if {$old ne $head} { incr removed [scan_drop_dead $old] }
            }

            lassign $before changes_before late_before wire_before
            lassign $after changes_after late_after wire_after
            append line [format ", %d flops on %d leaves: %d leaf changes and %d hops into a later clock before, %d and %d after, hop wire %.0f to %.0f um, %d repeaters removed" \
                [llength $flops] [llength [lsort -unique [dict values $leaf]]] \
                $changes_before $late_before $changes_after $late_after $wire_before $wire_after $removed]
            lappend report [list $chain [llength $flops] $changes_before $late_before $changes_after $late_after]
        }
        if {![llength $runs]} {
            append line ", no flops of its own"
        }
        puts $line
    }
    return $report
}
