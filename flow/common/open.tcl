# Stage helpers

proc read_libraries {} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    # Keep repair to the cells that synthesis may use
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4_ASAP7* *DFFLQx4_ASAP7*}
}

# Read the functional constraints, failing on any name that matches nothing
proc read_constraints {} {
    set ::MODE func
    with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
    puts -nonewline $messages
    if {[regexp {STA-0366|STA-0471|not found} $messages]} {
        error "constraints: $::env(SDC_FILE) names objects that the design lacks"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Open the database that the previous stage saved
proc open_stage {name} {
    read_db [file join $::env(BUILD_DIR) $name $::env(DESIGN_NAME).odb]
    read_libraries
    read_constraints
}

# Save the database and its DEF under the stage's folder
proc save_stage {name} {
    set folder [file join $::env(BUILD_DIR) $name]
    file mkdir $folder
    write_db [file join $folder $::env(DESIGN_NAME).odb]
    write_def [file join $folder $::env(DESIGN_NAME).def]
    puts "stage $name saved in $folder"
}

# Port names that match any of the patterns
proc port_names {patterns} {
    set names {}
    foreach port [get_ports -quiet $patterns] {
        lappend names [get_full_name $port]
    }
    return [lsort -unique $names]
}

# Fix a cell on the row site nearest a place given in microns
proc fix_cell_near {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        set distance [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    if {$best eq ""} {
        error "no row reaches [$inst getName] at $x $y"
    }
    set row [lindex $best 1]
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set column [expr {min(max(($x - [$box xMin]) / $step, 0), [$row getSiteCount] - [[$inst getMaster] getWidth] / $step)}]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + $column * $step}] [$box yMin]
    $inst setPlacementStatus FIRM
    puts "fixed [$inst getName] at [ord::dbu_to_microns [expr {[$box xMin] + $column * $step}]] [ord::dbu_to_microns [$box yMin]]"
}

# Fix a clock gate at a place, and the flop that drives its enable beside it
# The enable may pass one inverter, because the kit's scan flops have only an inverted output.
proc fix_gate_and_enable {gate x y} {
    fix_cell_near $gate $x $y
    set net [[$gate findITerm ENA] getNet]
    for {set step 0} {$step < 2 && $net ne "NULL"} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            fix_cell_near $inst [expr {$x - 2.0}] $y
            return
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} return
        set net [[lindex $inputs 0] getNet]
    }
}

# Edge intervals for place_pins -exclude that keep pins clear of straps reaching the north and south edges
# Each strap pair is a VDD strap centred at the core's west edge plus the offset, then a VSS strap, repeated at the pitch.
proc strap_exclusions {offset pitch width spacing clearance} {
    set block [ord::get_db_block]
    set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
    set x [expr {[ord::dbu_to_microns [[$block getCoreArea] xMin]] + $offset - $width / 2.0}]
    set exclusions {}
    for {} {$x < $die_width} {set x [expr {$x + $pitch}]} {
        set low [expr {max(0.0, $x - $clearance)}]
        set high [expr {min($die_width, $x + 2 * $width + $spacing + $clearance)}]
        lappend exclusions -exclude top:$low-$high -exclude bottom:$low-$high
    }
    return $exclusions
}
