# Placement report

set block [ord::get_db_block]
set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports

# Count cells and area, taps and spares apart
set cells 0
set flops 0
set area 0.0
set taps 0
set tap_area 0.0
set macro_area 0.0
set spares {}
set spare_area 0.0
set thresholds {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr taps
        set tap_area [expr {$tap_area + $size}]
    } elseif {[regexp {^spare_([0-9]+)_([a-z0-9_]+)$} [$inst getName] -> group kind]} {
        lappend spares [list $group $kind $inst]
        set spare_area [expr {$spare_area + $size}]
    } else {
        incr cells
        set area [expr {$area + $size}]
        regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> threshold
        dict incr thresholds $threshold
        if {[$master isSequential]} { incr flops }
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilisation [expr {100.0 * ($area + $spare_area + $tap_area + $macro_area) / $core_area}]

# List the spare groups where legalization left them
set spare_file [open $reports/spares.txt w]
puts $spare_file "# group kind cell x_um y_um"
set spare_groups {}
set spare_flops 0
foreach spare [lsort -index 0 -dictionary [lsort -index 1 $spares]] {
    lassign $spare group kind inst
    lassign [$inst getLocation] x y
    puts $spare_file [format "%s %s %s %.3f %.3f" $group $kind [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    dict set spare_groups $group 1
    if {[[$inst getMaster] isSequential]} { incr spare_flops }
}
close $spare_file

# Time the placed design at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Sum the failing endpoints of each path group, outputs and bounded crossings included
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -slack_max 0 -digits 1 > $reports/failing.txt
set groups {}
foreach clock [all_clocks] {
    dict set groups [get_name $clock] {0.0 0.0 0}
}
set group ""
foreach line [split [read [open $reports/failing.txt]] "\n"] {
    if {[regexp {group (\S+)} $line -> group]} continue
    if {$group ne "" && [regexp {(-?[0-9.]+) \(VIOLATED\)} $line -> slack]} {
        if {![dict exists $groups $group]} { dict set groups $group {0.0 0.0 0} }
        lassign [dict get $groups $group] worst total count
        dict set groups $group [list [expr {min($worst, $slack)}] [expr {$total + $slack}] [expr {$count + 1}]]
    }
}
set summary [open $reports/summary.txt w]
dict for {group figures} $groups {
    lassign $figures worst total count
    puts $summary [format "%-12s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $group $worst $total $count]
}
puts $summary [format "%-12s WNS %8.1f ps  TNS %10.1f ps" all [expr {min(0, [worst_slack -max])}] [total_negative_slack -max]]
puts $summary [format "cells %d  flops %d  taps %d  cell area %.1f um2  core %.1f um2  utilisation %.1f%%" $cells $flops $taps $area $core_area $utilisation]
puts $summary [format "spares %d cells in %d groups (%d flops), %.1f um2, %.2f%% of placed cells, listed in %s" [llength $spares] \
    [dict size $spare_groups] $spare_flops $spare_area [expr {100.0 * [llength $spares] / max(1, $cells + [llength $spares])}] \
    [file join $reports spares.txt]]
puts $summary [format "threshold mix: RVT %d, LVT %d, SLVT %d (%.1f%% of cells)" [dict get $thresholds R] [dict get $thresholds L] \
    [dict get $thresholds SL] [expr {100.0 * [dict get $thresholds SL] / max(1, $cells)}]]
close $summary
puts [read [open $reports/summary.txt]]
