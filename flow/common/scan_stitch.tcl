# Scan chain stitching by location

set block [ord::get_db_block]

# Follow a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set inputs {}
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} { lappend inputs $candidate }
            }
            if {[llength $inputs] != 1} { return "" }
            set next [lindex $inputs 0]
        }
        set net [$next getNet]
    }
    return ""
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string map {[ _ ] {}} $pin]_scan"]
        $iterm connect $net
    }
    return $net
}

# Order flops along a U through one stripe: down its west half, up its east half
# Rows are taken in bands of two, alternating direction, so that each hop stays short.
proc stripe_order {flops} {
    set row [lindex [[ord::get_db_block] getRows] 0]
    set band [expr {2 * [[$row getSite] getHeight]}]
    set xs [lsort -integer [lmap item $flops {lindex $item 1}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach item $flops {
        lassign $item inst x y
        set key [expr {$y / $band}]
        if {$x < $middle} {
            lappend west [list $inst $x $key]
        } else {
            lappend east [list $inst $x $key]
        }
    }
    set order {}
    foreach {half direction} [list $west -decreasing $east -increasing] {
        set keys [lsort -integer -unique $direction [lmap item $half {lindex $item 2}]]
        set flip 0
        foreach key $keys {
            set members [lsearch -all -inline -index 2 -integer $half $key]
            set sense [expr {$flip ? "-decreasing" : "-increasing"}]
            foreach item [lsort -integer -index 1 $sense $members] {
                lappend order [lindex $item 0]
            }
            set flip [expr {!$flip}]
        }
    }
    return $order
}

# Collect the scan flops of each clock domain
set domains {}
set unassigned 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_chains $port]} {
        incr unassigned
        puts "scan stitch: [$inst getName] has no chain for clock '$port'"
        continue
    }
    set location [$inst getLocation]
    dict lappend domains $port [list $inst [lindex $location 0] [lindex $location 1]]
}
if {$unassigned} {
    error "scan stitch: $unassigned scan flops are on no chain's clock"
}

# Drop a constant net that a reconnection left without loads, with its tie cell
proc drop_if_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

# Join a chain to a block's segment through a lockup latch on the chain's clock
# The latch opens while the clock is low, so the block's first flop cannot see the new bit in the cycle it leaves.
proc join_block {net lane segment clock_port} {
    set block [ord::get_db_block]
    set input [$lane findITerm "scan_in\[$segment\]"]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_latch] "[$lane getName]_lockup_$segment"]
    set latch_out [odb::dbNet_create $block "[$lane getName]_lockup_${segment}_out"]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$block findBTerm $clock_port] getNet]
    [$latch findITerm Q] connect $latch_out
    set box [$input getBBox]
    $latch setLocation [$box xMin] [expr {[$box yMin] - 2000}]
    $latch setPlacementStatus PLACED
    set old_net [$input getNet]
    $input disconnect
    $input connect $latch_out
    drop_if_unread $old_net
    return [output_net $lane "scan_out\[$segment\]"]
}

# Split each domain into stripes of equal count, one chain a stripe
set report {}
dict for {port chains} $scan_chains {
    set flops {}
    if {[dict exists $domains $port]} {
        set flops [lsort -integer -index 1 [dict get $domains $port]]
    }
    set count [llength $chains]
    set total [llength $flops]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        set order [stripe_order [lrange $flops $first $last]]
        set chain [lindex $chains $i]
        set segments {}
        if {[info exists block_segments] && [dict exists $block_segments $chain]} {
            set segments [dict get $block_segments $chain]
        }
        if {![llength $order] && ![llength $segments]} {
            error "scan stitch: chain $chain on $port has neither flops nor block segments"
        }

        # Keep a synchronizer's first stage off the end of the chain
        set end [expr {[llength $order] - 1}]
        while {$end > 0} {
            set name [[lindex $order $end] getName]
            set hit 0
            foreach pattern $sync_first_stages {
                if {[string match $pattern $name]} { set hit 1 }
            }
            if {!$hit} break
            incr end -1
        }
        if {$end >= 0 && $end < [llength $order] - 1} {
            set tail [lindex $order $end]
            set order [lreplace $order $end $end]
            lappend order $tail
        }

        # Connect scan_in, each flop to the next, the blocks' segments in order, and scan_out
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [output_net $inst QN]
        }
        set path [lmap inst $order {$inst getName}]
        if {[llength $segments]} {
            set segment [lindex $segments 0]
            foreach lane_name [lrange $segments 1 end] {
                set lane [$block findInst $lane_name]
                if {[llength $path]} {
                    set net [join_block $net $lane $segment $port]
                } else {
                    set input [$lane findITerm "scan_in\[$segment\]"]
                    set old_net [$input getNet]
                    $input disconnect
                    $input connect $net
                    drop_if_unread $old_net
                    set net [output_net $lane "scan_out\[$segment\]"]
                }
                lappend path "$lane_name/$segment"
            }
        }
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$out_port getNet]
        $out_port disconnect
        $out_port connect $net
        drop_if_unread $old_net
        puts "scan stitch: chain $chain on $port, [llength $order] flops and [expr {max(0, [llength $segments] - 1)}] block segments, [lindex $path 0] to [lindex $path end]"
        lappend report [list $chain $port [llength $order] [lindex $path 0] [lindex $path end]]
    }
}

# Record the chains
set file [open [file join $::env(BUILD_DIR) scan_chains.txt] w]
foreach row $report {
    puts $file [join $row " "]
}
close $file
