# Quad core_clk trunk and clock trees

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] trunk_report.tcl]
open_stage_corners 5_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Move a fixed cell along its row, a site at a time either way, until it overlaps no other fixed cell
proc clear_of_fixed {inst} {
    set block [ord::get_db_block]
    set step [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign [$inst getLocation] x0 y0
    $inst setPlacementStatus PLACED
    for {set try 0} {$try < 200} {incr try} {
        set offset [expr {($try % 2 ? -1 : 1) * (($try + 1) / 2) * $step}]
        $inst setLocation [expr {$x0 + $offset}] $y0
        set box [$inst getBBox]
        set clear 1
        foreach other [$block getInsts] {
            if {$other eq $inst || ![$other isFixed]} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                set clear 0
                break
            }
        }
        if {$clear} return
    }
    error "cts: no free place for [$inst getName]"
}

# Make a trunk buffer, locked on the row nearest its place and clear of taps
# Repair moves cells off sagging rails, so FIRM alone would let it shift onto its neighbour.
proc trunk_buffer {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    fix_cell_near $inst $x $y
    clear_of_fixed $inst
    $inst setPlacementStatus LOCKED
    return $inst
}

# Find the lane clock pins and the buffer region's gate
set lanes {}
foreach index {0 1 2 3} {
    lappend lanes [$block findInst u_lane$index]
}
set gate ""
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { set gate $inst }
}
if {$gate eq ""} {
    error "cts: no buffer region gate"
}
set lane_pins [lmap lane $lanes { pin_centre [$lane findITerm core_clk] }]
set gate_y [lindex [pin_centre [$gate findITerm CLK]] 1]
set west_x [expr {([lindex $lane_pins 0 0] + [lindex $lane_pins 1 0]) / 2}]
set east_x [expr {([lindex $lane_pins 2 0] + [lindex $lane_pins 3 0]) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]
set port_net [[$block findBTerm core_clk] getNet]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [ord::dbu_to_microns [$port_box yMin]]
puts [format "cts: trunk from the pin at %.3f %.3f, centre %.3f, branches %.3f and %.3f, lane pins at %s" \
    $port_x $port_y $centre_x $west_x $east_x [lmap pin $lane_pins { format %.3f [lindex $pin 0] }]]

# Place the H-tree's buffers in LVT
# The root sits under the north pin, the centre buffer in the spine channel beside the buffer region's gate, and one
# branch buffer midway between each pair of lane pins, so that the four lane pins see equal wire.
set channel_y [expr {$gate_y + 1.08}]
set root [trunk_buffer core_clk_trunk_root_buffer BUFx12f_ASAP7_75t_L $port_x [expr {$port_y - 3.0}]]
set centre [trunk_buffer core_clk_trunk_centre_buffer BUFx16f_ASAP7_75t_L $centre_x $channel_y]
set west [trunk_buffer core_clk_trunk_west_buffer BUFx12f_ASAP7_75t_L $west_x $channel_y]
set east [trunk_buffer core_clk_trunk_east_buffer BUFx12f_ASAP7_75t_L $east_x $channel_y]
set top_tap [trunk_buffer core_clk_top_tap_buffer BUFx12f_ASAP7_75t_L $centre_x [expr {$channel_y + 1.08}]]

# Move the sinks from the port to the taps
# The SRAM clock pins stay off the trees until they are built, and then join them one level above their controllers.
# The spare flops' dont_touch is lifted while they move to the top tap.
set root_net [odb::dbNet_create $block core_clk_trunk_root]
set centre_net [odb::dbNet_create $block core_clk_trunk_centre]
set west_net [odb::dbNet_create $block core_clk_trunk_west]
set east_net [odb::dbNet_create $block core_clk_trunk_east]
set top_net [odb::dbNet_create $block core_clk_top_tap]
set gated_net [[$gate findITerm GCLK] getNet]
set srams {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set spare [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    if {$inst eq [lindex $lanes 0] || $inst eq [lindex $lanes 1]} {
        $iterm connect $west_net
    } elseif {$inst eq [lindex $lanes 2] || $inst eq [lindex $lanes 3]} {
        $iterm connect $east_net
    } elseif {$inst eq $gate} {
        $iterm connect $centre_net
    } elseif {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend srams [list $iterm $top_net]
    } else {
        $iterm connect $top_net
    }
    $inst setDoNotTouch $spare
}
foreach iterm [$gated_net getITerms] {
    if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
        $iterm disconnect
        lappend srams [list $iterm $gated_net]
    }
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
[$centre findITerm A] connect $root_net
[$centre findITerm Y] connect $centre_net
foreach buffer [list $west $east $top_tap] {
    [$buffer findITerm A] connect $centre_net
}
[$west findITerm Y] connect $west_net
[$east findITerm Y] connect $east_net
[$top_tap findITerm Y] connect $top_net
global_connect

# Route the trunk at double width and spacing on M6 and M7
set trunk_nets [list core_clk_trunk_root core_clk_trunk_centre core_clk_trunk_west core_clk_trunk_east]
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}
source [file join [file dirname [info script]] .. .. tools back_net_layers.tcl]
route_nets_on_layers $trunk_nets M6-M7

# Build the top's own trees below the taps, the gate and the other clocks' ports
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_nets [list core_clk_top_tap [$gated_net getName] tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers \
    -sink_clustering_size 24 -sink_clustering_max_diameter 20 -max_sink_slew 70 -max_skew 40

# Give each SRAM clock pin a buffer of its own, fed two levels above its controller's flops
# The SRAM then takes its clock about one buffer ahead of the flops, so that its inputs meet their 50 ps of hold,
# and its 25 fF pin loads no leaf of the tree.
proc leaf_buffers {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set feeds_register 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
                set feeds_register 1
            } elseif {[string match BUF* [$master getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
        if {$feeds_register} {
            lappend leaves $current
        }
    }
    return $leaves
}
proc upstream_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return $net
    }
    return [[[$driver getInst] findITerm A] getNet]
}
set sram_buffers {}
foreach entry $srams {
    lassign $entry iterm root_net
    lassign [pin_centre $iterm] x y
    set best ""
    foreach leaf [leaf_buffers $root_net] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [pin_centre $driver] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $leaf]
        }
    }
    if {$best eq ""} {
        error "cts: no leaf buffer for [[$iterm getInst] getName]"
    }
    set feed [upstream_net [upstream_net [lindex $best 1]]]
    set name [string map {. _} [[$iterm getInst] getName]]_clock_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] $name]
    set sram_box [[$iterm getInst] getBBox]
    set sram_middle [ord::dbu_to_microns [expr {([$sram_box xMin] + [$sram_box xMax]) / 2}]]
    set outward [expr {$x > $sram_middle ? $macro_halo + 1.0 : -$macro_halo - 1.0}]
    fix_cell_near $buffer [expr {$x + $outward}] $y
    clear_of_fixed $buffer
    $buffer setPlacementStatus LOCKED
    [$buffer findITerm A] connect $feed
    set sram_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    lappend sram_buffers [list [$iterm getInst] $buffer $root_net [lindex $best 1]]
    puts "cts: [[$iterm getInst] getName] clocked through $name from [$feed getName]"
}
global_connect

# Time the built trees
read_constraints_after_tree
estimate_parasitics -placement

# Mean arrival at the leaves below a net
proc leaf_arrival {net} {
    set total 0.0
    set count 0
    foreach leaf [leaf_buffers $net] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} continue
        set total [expr {$total + [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]}]
        incr count
    }
    return [expr {$total / max(1, $count)}]
}

# Feed an SRAM's clock buffer one level higher where the SRAM takes its clock too late for its writers
# The SRAM inputs need 50 ps of hold, and the flops that write them give their data about 35 ps after their clock
# at the fast corner, so an SRAM whose clock arrives less than 30 ps before the earliest of them is fed from the net
# above. The buffer stays beside the SRAM and only its input moves. A second level up loaded the upper tree nets
# with the SRAM branches and moved the gated tree 56 ps later, which cost more hold buffers on the lane paths.
set sram_lead 30.0
proc earliest_writer {sram} {
    set earliest ""
    set name [$sram getName]
    foreach cell [get_fanin -to [get_pins $name/*_in*] -startpoints_only -only_cells -flat] {
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin eq ""} continue
        set arrival [get_property $clock_pin arrival_min_rise]
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
    }
    return $earliest
}
set moved {}
foreach entry $sram_buffers {
    lassign $entry sram buffer root_net
    set writer [earliest_writer $sram]
    if {$writer eq ""} continue
    set arrival [get_property [get_pins [$sram getName]/clk] arrival_min_rise]
    if {$arrival <= $writer - $sram_lead} continue
    set feed [[$buffer findITerm A] getNet]
    set higher [upstream_net $feed]
    if {$higher eq $feed || [string match core_clk_* [$higher getName]]} continue
    [$buffer findITerm A] connect $higher
    lappend moved [list $sram $buffer $feed $root_net]
    puts [format "cts: %s took its clock at %.1f ps against %.1f ps at its earliest writer, now fed from %s" \
        [$sram getName] $arrival $writer [$higher getName]]
}

# Take a move back where the SRAM would then take its clock too early for the skew over all sinks
# The SRAM clock pins count among the sinks whose skew is held to 100 ps at the slow corner, so no SRAM may come
# more than 45 ps ahead of the leaves below the buffer region's gate, which the latest sinks follow. The routed
# SRAM clocks come 25 to 42 ps earlier than this estimate and the latest sinks about 6 ps later, so a lead of 75 ps
# left the finished quad at 108.5 ps of skew. Measured against the leaves of each SRAM's own tree instead, the
# tracker's SRAMs kept their moves but the skew came to 104.9 ps, because the top tap's delay chain then put the
# latest sinks 30 ps behind the gated leaves.
if {[llength $moved]} {
    estimate_parasitics -placement
    set earliest_allowed [expr {[leaf_arrival $gated_net] - 45.0}]
    set reverted 0
    foreach entry $moved {
        lassign $entry sram buffer feed root_net
        set late_arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
        if {$late_arrival >= $earliest_allowed} continue
        [$buffer findITerm A] connect $feed
        incr reverted
        puts [format "cts: %s back on %s, at %.1f ps it came before %.1f ps" \
            [$sram getName] [$feed getName] $late_arrival $earliest_allowed]
    }
    if {$reverted} {
        estimate_parasitics -placement
    }
}

# Feed an SRAM one level lower where it still comes too early for the skew over all sinks
# With the outer clusters held at the die's ends, the gated tree's latest leaves routed 33 ps behind its mean, and
# an SRAM fed two levels above its flops routed at 312.7 ps against the latest sink's 418.8 ps. Such an SRAM takes
# its buffer's input from the net one level above the leaf nearest it, about one buffer later.
set sram_skew_lead 25.0
set earliest_allowed [expr {[leaf_arrival $gated_net] - $sram_skew_lead}]
set lowered 0
foreach entry $sram_buffers {
    lassign $entry sram buffer root_net leaf
    set late_arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
    if {$late_arrival >= $earliest_allowed} continue
    set lower [upstream_net $leaf]
    if {$lower eq [[$buffer findITerm A] getNet]} continue
    [$buffer findITerm A] connect $lower
    incr lowered
    puts [format "cts: %s at %.1f ps came before %.1f ps, now fed from %s" \
        [$sram getName] $late_arrival $earliest_allowed [$lower getName]]
}
if {$lowered} {
    estimate_parasitics -placement
}

# Delay the top's own tap until its leaves meet those of the buffer region
# The gated tree spans every buffer column and comes out deeper, and the lanes' registers lie as deep behind their pins,
# so the shallower tree of the tracker, register block and host streams is brought down to them by a chain of buffers.
set gated_arrival [leaf_arrival $gated_net]
set top_arrival [leaf_arrival $top_net]
puts [format "cts: leaves at %.1f ps below the buffer gate and %.1f ps below the top tap" $gated_arrival $top_arrival]
set delay_steps 0
while {$gated_arrival - $top_arrival > 20.0 && $delay_steps < 6} {
    incr delay_steps
    set delay [trunk_buffer core_clk_top_delay${delay_steps}_buffer BUFx4_ASAP7_75t_L \
        [expr {$centre_x + 2.0 * $delay_steps}] [expr {$channel_y + 2.16}]]
    set tap_input [$top_tap findITerm A]
    set feed [$tap_input getNet]
    $tap_input disconnect
    [$delay findITerm A] connect $feed
    set delay_net [odb::dbNet_create $block core_clk_top_delay$delay_steps]
    [$delay findITerm Y] connect $delay_net
    $tap_input connect $delay_net
    estimate_parasitics -placement
    set top_arrival [leaf_arrival $top_net]
    puts [format "cts: %d delay buffers put the top tap's leaves at %.1f ps" $delay_steps $top_arrival]
}
global_connect

# Order each scan chain from its latest tree leaf to its earliest, but start behind each scan input on the earliest
# The lockup latches and the lanes' segments stay where the stitch put them.
source [file join [file dirname [info script]] .. common scan_order.tcl]
order_scan_chains [concat {*}[dict values $scan_chains]] $sync_first_stages 1
estimate_parasitics -placement

# Keep repair off the trunk and the tap's delay chain
set delay_cells {}
for {set step 1} {$step <= $delay_steps} {incr step} {
    lappend delay_cells core_clk_top_delay${step}_buffer core_clk_top_delay$step
}
set_dont_touch [concat $trunk_nets [lmap net $trunk_nets { string cat $net _buffer }] core_clk_top_tap_buffer $delay_cells]

# Repair setup, then hold at the fast corner
report_stage 6_cts_tree
source [file join [file dirname [info script]] .. .. tools repair_price.tcl]
set_repair_area_price 20
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 15

# Legalize, and connect the supplies of the new cells
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_stage 6_cts
report_trunk 6_cts
save_stage 6_cts
