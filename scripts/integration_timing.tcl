# Quad and SerDes timed together

foreach name {QUAD_LIB PHY_LIB NETLIST PHY_SDC CORNER REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "integration: $name is not set"
    }
}
foreach name {QUAD_LIB PHY_LIB NETLIST PHY_SDC} {
    if {![file readable $::env($name)]} {
        error "integration: cannot read $name $::env($name)"
    }
}
set corner $::env(CORNER)

# Read both views and join them
puts "integration: $corner corner, quad model $::env(QUAD_LIB)"
read_liberty $::env(QUAD_LIB)
read_liberty $::env(PHY_LIB)
read_verilog $::env(NETLIST)
link_design quad_phy_pair
read_sdc $::env(PHY_SDC)

# Worst slack and endpoint count of one bus: $pins endpoints, $kind max or min
proc bus_slack {pins kind} {
    set ends [find_timing_paths -to $pins -path_delay $kind -group_path_count 100000 -endpoint_path_count 1]
    set worst ""
    set count 0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack eq "" || $slack eq "INF"} continue
        incr count
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [list $worst $count]
}

# Time each lane's receive and transmit bus
# Every bit of a bus must be timed, or the bus counts as unchecked.
set report [open $::env(REPORT) w]
set failures 0
set rows {}
foreach lane {0 1 2 3} {
    set receive [get_pins -quiet "u_quad/phy_rx${lane}_*"]
    set transmit [get_pins -quiet "u_serdes/phy_tx${lane}_*"]
    foreach {bus pins} [list receive $receive transmit $transmit] {
        set expected [llength $pins]
        foreach {check kind} {setup max hold min} {
            lassign [bus_slack $pins $kind] worst count
            set verdict pass
            if {$expected == 0 || $count != $expected} {
                set verdict "FAIL, $count of $expected bits timed"
                incr failures
            } elseif {$worst < 0} {
                set verdict FAIL
                incr failures
            }
            set text [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
            puts [format "integration: %s lane %d %-8s %-5s worst slack %8s ps over %2d bits  %s" \
                $corner $lane $bus $check $text $count $verdict]
            puts $report [format "%s\t%d\t%s\t%s\t%s\t%d\t%s" $corner $lane $bus $check $text $count $verdict]
        }
    }
}
close $report

# Keep the worst path of each kind beside the figures
set paths [file rootname $::env(REPORT)]_paths.txt
with_output_to_variable text {
    report_checks -path_delay max -to [get_pins u_quad/phy_rx*] -format full_clock_expanded
    report_checks -path_delay min -to [get_pins u_quad/phy_rx*] -format full_clock_expanded
    report_checks -path_delay max -to [get_pins u_serdes/phy_tx*] -format full_clock_expanded
    report_checks -path_delay min -to [get_pins u_serdes/phy_tx*] -format full_clock_expanded
}
set output [open $paths w]
puts $output $text
close $output

if {$failures} {
    puts "INTEGRATION FAIL $corner, $failures bus checks missed"
} else {
    puts "INTEGRATION PASS $corner"
}
