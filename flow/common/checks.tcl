# Placement checks

set block [ord::get_db_block]
set failures {}

# Every endpoint constrained
# check_setup also lists pins that only a maximum delay bounds, such as the lanes' reset pins, so those with a slack pass.
set report [file join $::env(BUILD_DIR) unconstrained.txt]
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set open_endpoints 0
foreach line [split [read [open $report]] "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set object [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    set slack [get_property $object slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        incr open_endpoints
        puts "checks: $name is not timed"
    }
}
if {$open_endpoints} {
    lappend failures "$open_endpoints unconstrained endpoints or unclocked registers, see $report"
}

# Every macro inside the die, on the grid and clear of the others
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {![$inst isFixed]} {
        lappend failures "macro $name is not fixed"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# Every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            incr open_supplies
            if {$open_supplies <= 10} { puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net" }
        }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures { puts "checks: FAIL $failure" }
    error "checks: [llength $failures] placement checks failed"
}
puts "checks: constraints, macros and supplies pass"
