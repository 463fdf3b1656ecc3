# Spare cells for metal-only changes

set block [ord::get_db_block]
set db [ord::get_db]
set spare_kinds {
    tie TIELOx1_ASAP7_75t_R
    tie_second TIELOx1_ASAP7_75t_R
    tie_high TIEHIx1_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    inv INVx2_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    and2 AND2x2_ASAP7_75t_R
    or2 OR2x2_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    flop DFFHQNx1_ASAP7_75t_R
}

# Measure one group's width, with a site of room at each end
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set group_width [expr {2 * $site_width}]
dict for {kind master} $spare_kinds {
    incr group_width [[$db findMaster $master] getWidth]
}

# Row segment that holds a group at a place, or nothing
proc spare_row {x y width} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
        set distance [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    if {$best eq "" || [lindex $best 0] > [[[lindex $best 1] getSite] getHeight]} { return "" }
    return [lindex $best 1]
}

# Keep a group clear of macros with their halo and of placement blockages
set spare_keepouts {}
set halo 0
if {[info exists macro_halo]} {
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spare_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Place the groups on a grid over the core, south to north and west to east
# Each group takes the row nearest its grid point, starting at the point's site. Points that fall on a macro, a
# blockage or no row are skipped, so the same floorplan always gives the same groups in the same places.
lassign $spare_grid columns rows
set core [$block getCoreArea]
set groups 0
for {set row_index 0} {$row_index < $rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $columns - $group_width / 2.0)}]
        set y [expr {round([$core yMin] + ($row_index + 0.5) * [$core dy] / $rows)}]
        set row [spare_row $x $y $group_width]
        if {$row eq ""} continue
        set row_box [$row getBBox]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
        set y [$row_box yMin]
        set height [[$row getSite] getHeight]
        set blocked 0
        foreach box $spare_keepouts {
            lassign $box x_min y_min x_max y_max
            if {$x < $x_max && $x + $group_width > $x_min && $y < $y_max && $y + $height > $y_min} {
                set blocked 1
                break
            }
        }
        if {$blocked} continue

        # Make the group, its inputs on its tie cells but for the flop's clock, its outputs open
        # Each cell is under dont_touch, which keeps repair from sizing or removing it. The flop takes a live clock,
        # so that a change can use it without a new clock route, and the tree builder balances it with the others.
        # No two inputs of one cell share a tie net: with all three inputs of an AOI21 or OAI21 on one net, the
        # router joined them on M1 and left V0.M1.AUX.3 markers inside those cells.
        set group [format %02d $groups]
        set tie_nets [list [odb::dbNet_create $block spare_${group}_tie_lo] \
            [odb::dbNet_create $block spare_${group}_tie_lo_second] [odb::dbNet_create $block spare_${group}_tie_hi]]
        set x [expr {$x + $site_width}]
        dict for {kind master} $spare_kinds {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$kind]
            set input 0
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                if {$kind eq "tie"} {
                    $iterm connect [lindex $tie_nets 0]
                } elseif {$kind eq "tie_second"} {
                    $iterm connect [lindex $tie_nets 1]
                } elseif {$kind eq "tie_high"} {
                    $iterm connect [lindex $tie_nets 2]
                } elseif {$kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $spare_clock_net
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect [lindex $tie_nets $input]
                    incr input
                }
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
            incr x [[$inst getMaster] getWidth]
        }
        foreach tie_net $tie_nets {
            $tie_net setDoNotTouch 1
        }
        incr groups
    }
}
set spare_cells [expr {$groups * [dict size $spare_kinds]}]
puts "spares: $groups groups of [dict size $spare_kinds] cells, $spare_cells cells, flops on [$spare_clock_net getName]"
