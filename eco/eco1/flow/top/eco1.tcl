# Quad ECO 1, transmit buffers' empty flag

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]

# Open release 1.1's finished quad with its extracted wires at both corners
read_db $::env(ECO_START_DB)
read_corner_libraries
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}
set ::clock_tree_built 1
read_constraints
set_clock_wires
set block [ord::get_db_block]
set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports
report_stage eco1_start

# Driver pin of a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The one input pin of a buffer or inverter
proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        error "eco1: [$inst getName] has [llength $inputs] inputs"
    }
    return [lindex $inputs 0]
}

# First cell behind a net that is neither a buffer nor an inverter
proc logic_root {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return PORT
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[single_input $inst] getNet]
    }
}

# Find each empty flag's next-state gate behind the buffers that repair added
# The gate ORs the synchronous reset into the AND of the idle terms, so the new term joins one of the idle inputs.
set gates {}
foreach lane {0 1 2 3} {
    set flop [$block findInst "u_tx_buffer${lane}.empty\$_DFF_P_"]
    if {$flop eq "NULL"} {
        error "eco1: no empty flag in u_tx_buffer$lane"
    }
    set net [[$flop findITerm D] getNet]
    while 1 {
        set inst [[driver_of $net] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
        set net [[single_input $inst] getNet]
    }
    lappend gates $lane $inst
    puts "eco1: lane $lane empty flag [$flop getName], next state from [$inst getName] ([[$inst getMaster] getName])"
}

# Tell the reset input from the idle terms by its root, the one driver that all four gates share
set root_count [dict create]
foreach {lane gate} $gates {
    set roots {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
            lappend roots [logic_root [$iterm getNet]]
        }
    }
    foreach root [lsort -unique $roots] {
        dict incr root_count $root
    }
}
set reset_roots [dict keys [dict filter $root_count value 4]]
if {[llength $reset_roots] != 1} {
    error "eco1: expected one reset root shared by the four gates, found '$reset_roots'"
}
set reset_root [lindex $reset_roots 0]
puts "eco1: the synchronous reset comes from $reset_root"

# Nets that carry the inverted beat_valid of a lane: the flop's output and its buffered copies
proc inverted_beat_nets {lane} {
    set block [ord::get_db_block]
    set flop [$block findInst "u_host_tx_steering.beat_valid\[$lane\]\$_DFF_P_"]
    if {$flop eq "NULL"} {
        error "eco1: no beat_valid\[$lane\] register in the steering"
    }
    set nets [list [[$flop findITerm QN] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# Distance between two cells in database units
proc distance {first second} {
    set a [$first getBBox]
    set b [$second getBBox]
    return [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]
}

# Take the fill out and hold every other cell in place
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental

# AND each gate's first idle input with the lane's inverted beat_valid
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set touched {}
set added {}
foreach {lane gate} $gates {
    set pin ""
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$gate getITerms]] {
        if {[$iterm isInputSignal] && [logic_root [$iterm getNet]] ne $reset_root} {
            set pin $iterm
            break
        }
    }
    if {$pin eq ""} {
        error "eco1: [$gate getName] has no idle input"
    }
    set idle_net [$pin getNet]

    # Take the inverted beat_valid from the copy whose driver lies nearest the gate
    set best ""
    foreach net [inverted_beat_nets $lane] {
        set span [distance [[driver_of $net] getInst] $gate]
        if {$best eq "" || $span < [lindex $best 0]} {
            set best [list $span $net]
        }
    }
    set beat_net [lindex $best 1]

    set and [odb::dbInst_create $block $and_master eco1_beat_and_$lane]
    set held_net [odb::dbNet_create $block eco1_beat_held_$lane]
    $pin disconnect
    odb::dbITerm_connect $pin $held_net
    odb::dbITerm_connect [$and findITerm A] $idle_net
    odb::dbITerm_connect [$and findITerm B] $beat_net
    odb::dbITerm_connect [$and findITerm Y] $held_net
    set box [$gate getBBox]
    $and setLocation [$box xMin] [$box yMin]
    $and setPlacementStatus PLACED
    lappend touched $idle_net $beat_net $held_net
    lappend added $and
    puts "eco1: lane $lane [$gate getName]/[[$pin getMTerm] getName] now takes [$idle_net getName] AND [$beat_net getName]\
        ([format %.1f [ord::dbu_to_microns [lindex $best 0]]] um from its driver)"
}

# Legalize the new cells beside their gates, then release the others and fill again
detailed_placement
foreach {inst status} $held {
    $inst setPlacementStatus $status
}
foreach inst $added {
    set box [$inst getBBox]
    puts "eco1: [$inst getName] placed at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
}
check_placement -verbose
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# Route only the touched nets again
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "eco1: rerouting [$net getName]"
}
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt
detailed_route -output_drc $reports/eco1_route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
set router_violations 0
if {[file exists $reports/eco1_route_drc.rpt]} {
    set router_violations [regexp -all -line {^\s*violation type} [read [open $reports/eco1_route_drc.rpt]]]
}
puts "eco1: $router_violations violations left by the router"
check_antennas -report_file $reports/eco1_antennas.rpt

# Save the routed change and the names of the nets that it changed
# The router cleans up patches on every net that it loads, so only these nets' wiring is taken into the final layout.
save_stage eco1_route
if {$router_violations > 0} {
    error "eco1: the router left $router_violations violations"
}
set listing [open [file join $::env(BUILD_DIR) eco1_route changed_nets.txt] w]
foreach net [lsort -unique $touched] {
    puts $listing [$net getName]
}
close $listing
