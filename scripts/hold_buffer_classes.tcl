# Hold buffer classes

# Open the layout at the slow and fast corners
# HOLD_DB is a saved stage of the quad; HOLD_SPEF, where given, is read at both corners, or wires are estimated.
set flow_common [file join [file dirname [info script]] .. flow common]
source [file join $flow_common open.tcl]
source [file join $flow_common corners.tcl]
read_db $::env(HOLD_DB)
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_clock_wires
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    read_spef -corner slow $::env(HOLD_SPEF)
    read_spef -corner fast $::env(HOLD_SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set out $::env(HOLD_OUT)
file mkdir [file dirname $out]

# Follow a buffer's output through logic to the timing endpoints that it feeds
proc endpoints_of {inst} {
    set found {}
    set seen [dict create]
    set queue [list [list [[$inst findITerm Y] getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            set pin [$load getName]/[[$iterm getMTerm] getName]
            if {[$master isBlock] || [$master isSequential]} {
                lappend found [list pin $pin]
            } elseif {$depth < 12} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [list [$output getNet] [expr {$depth + 1}]] }
                }
            }
        }
    }
    return $found
}

# Name the class of one endpoint from its cell, its pin and the clocks of its worst early path
# Classes in order of precedence: sram, lane, crossing, scan, other.
proc endpoint_class {kind name start_clock end_clock} {
    if {$kind eq "port"} {
        if {[string match scan_out* $name]} { return scan }
        return other
    }
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    set master [[$inst getMaster] getName]
    set pin [file tail $name]
    if {[string match fakeram* $master]} { return sram }
    if {[string match u_lane* [$inst getName]] && $master eq "spl_lane"} { return lane }
    if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} { return crossing }
    if {$pin eq "SI" || [string match *_lockup_* [$inst getName]] || [string match DLL* $master]} { return scan }
    return other
}

# Describe the worst fast-corner early path through a buffer to one endpoint
proc early_path {buffer kind name} {
    if {$kind eq "port"} {
        set to [get_ports $name]
    } else {
        set to [get_pins $name]
    }
    set ends [find_timing_paths -through [get_pins $buffer/Y] -to $to -path_delay min -corner fast \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} { return [list "" "" "" ""] }
    set end [lindex $ends 0]
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "" : [get_full_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "" : [get_full_name $end_clock]}]
    return [list [get_full_name [get_property $end startpoint]] $start_clock $end_clock [get_property $end slack]]
}

# Collect the repair's hold buffers by name
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend hold_buffers $inst }
}
puts "hold buffers: [llength $hold_buffers] in [file tail $::env(HOLD_DB)]"

# Classify each buffer by its endpoints, taking the first class in precedence order
set ranks {sram 0 lane 1 crossing 2 scan 3 other 4}
set counts [dict create sram 0 lane 0 crossing 0 scan 0 other 0]
set mixed 0
set table [open $out w]
puts $table [join {buffer class endpoints endpoint start_clock end_clock startpoint fast_slack_ps} "\t"]
set done 0
foreach inst $hold_buffers {
    set buffer [$inst getName]
    set best ""
    set classes {}
    foreach endpoint [endpoints_of $inst] {
        lassign $endpoint kind name
        lassign [early_path $buffer $kind $name] startpoint start_clock end_clock slack
        set class [endpoint_class $kind $name $start_clock $end_clock]
        lappend classes $class
        if {$best eq "" || [dict get $ranks $class] < [dict get $ranks [lindex $best 0]]} {
            set best [list $class $name $start_clock $end_clock $startpoint $slack]
        }
    }
    if {$best eq ""} { set best [list other none "" "" "" ""] }
    if {[llength [lsort -unique $classes]] > 1} { incr mixed }
    lassign $best class name start_clock end_clock startpoint slack
    dict incr counts $class
    puts $table [join [list $buffer $class [llength $classes] $name $start_clock $end_clock $startpoint \
        [expr {$slack eq "" ? "" : [format %.1f $slack]}]] "\t"]
    if {[incr done] % 500 == 0} { puts "classified $done of [llength $hold_buffers]" }
}
close $table

# Write the counts
set summary [open [file rootname $out]_summary.txt w]
foreach class {sram lane crossing scan other} {
    puts $summary [format "%-9s %6d" $class [dict get $counts $class]]
}
puts $summary [format "%-9s %6d" total [llength $hold_buffers]]
puts $summary "buffers whose endpoints fall in more than one class: $mixed"
close $summary
puts [read [open [file rootname $out]_summary.txt]]
