# Quad ECO on the routed database

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
open_stage_corners 7_route 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports [file join $::env(BUILD_DIR) reports]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the sign-off DRC markers that the ECO answers
set markers {}
set file [open [file join [file dirname [info script]] eco_markers.txt]]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 5} {
        error "eco: cannot read marker line '$line'"
    }
    lappend markers $line
}
close $file
puts "eco: [llength $markers] markers"

# Find the free span of sites beside a cell in its row
# A cell whose pin lies 3 nm off an M1 track gets its access via beside the pin's V0, which then sees an M1 wider
# than itself (V0.M1.AUX.3). One site is 1.5 M1 tracks, so a move by an odd number of sites puts the pin on a track
# or halfway between two, and the router then lands on the pin itself.
proc overlaps_other {block inst x y} {
    set master [$inst getMaster]
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set box [$other getBBox]
        if {[$box xMax] > $x && [$box xMin] < $x2 && [$box yMax] > $y && [$box yMin] < $y2} {
            return 1
        }
    }
    return 0
}

proc inside_rows {block inst x y} {
    set x2 [expr {$x + [[$inst getMaster] getWidth]}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && $x >= [$box xMin] && $x2 <= [$box xMax]} {
            return 1
        }
    }
    return 0
}

# Move each cell under a marker by an odd number of sites
# The nets keep their wires and guides, since a move of a site or three stays inside the guides, and the router
# then mends only the wire ends at the moved pins. Ripped up and routed again from new guides, two of the four nets
# lost a pin of another cell in a crowded place (open, more nets than tracks).
set nets {}
foreach marker $markers {
    lassign $marker rule x1 y1 x2 y2
    set x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
    set y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
    set found ""
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] <= $y && [$box yMax] >= $y
            && ![string match TAPCELL* [[$inst getMaster] getName]] && ![$inst isBlock]} {
            set found $inst
        }
    }
    if {$found eq ""} {
        error "eco: no cell under the $rule marker at $x1 $y1; the list belongs to another layout"
    }
    set site [[lindex [$block getRows] 0] getSite]
    set step [$site getWidth]
    lassign [$found getLocation] origin_x origin_y
    set moved 0
    foreach sites {1 -1 3 -3 5 -5} {
        set new_x [expr {$origin_x + $sites * $step}]
        if {[inside_rows $block $found $new_x $origin_y] && ![overlaps_other $block $found $new_x $origin_y]} {
            $found setLocation $new_x $origin_y
            puts "eco: $rule marker at $x1 $y1: moved [$found getName] ([[$found getMaster] getName]) by $sites sites"
            set moved 1
            break
        }
    }
    if {!$moved} {
        error "eco: no free site beside [$found getName] under the $rule marker at $x1 $y1"
    }
    foreach iterm [$found getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
}

# Route the moved cells' pins again
foreach net [lsort -unique $nets] {
    puts "eco: mending [$net getName] at the moved pins"
}
check_placement -verbose
file delete -force $reports/7_eco_drc.rpt
detailed_route -output_drc $reports/7_eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
set router_violations 0
if {[file exists $reports/7_eco_drc.rpt]} {
    set router_violations [regexp -all -line {^\s*violation type} [read [open $reports/7_eco_drc.rpt]]]
}
puts "eco: $router_violations violations left by the router"
if {$router_violations > 0} {
    error "eco: $router_violations router violations after the ECO"
}

# Save before extraction, which drops the router's patches
save_stage 7_eco

# Time the extracted routes
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints_after_tree
report_stage 7_eco
