# Port paths of a finished level for its timing model

foreach name {DATABASE SPEF LIB_FILES SDC_FILE QUERIES PATHS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "model paths: $name is not set"
    }
}

# Read the routed level with its wires and the model's constraints
puts "model paths: reading $::env(DATABASE)"
read_db $::env(DATABASE)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_spef $::env(SPEF)
with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $messages
if {[regexp {STA-0366|STA-0471|not found} $messages]} {
    error "model paths: $::env(SDC_FILE) names objects that the design lacks"
}
puts [format "model paths: setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]

set output [open $::env(PATHS) w]
proc record {port clock edge delay args} {
    with_output_to_variable text { report_checks {*}$args -path_delay $delay -format json }
    set text [string map {"\n" " "} [string trim $text]]
    if {![string match "\{*" $text]} { set text null }
    puts $::output "{\"port\": \"$port\", \"clock\": \"$clock\", \"edge\": \"$edge\", \"delay\": \"$delay\", \"report\": $text}"
}

# Write the worst path from each data input to each path group
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set count 0
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach edge {rise fall} {
        foreach delay {max min} {
            record $name "" $edge $delay -${edge}_from $port -group_path_count 100
            incr count
        }
    }
}

# Write the worst path to each output, over all clocks and from each clock that the model names
foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach delay {max min} {
            record $name "" $edge $delay -${edge}_to $port -group_path_count 100
            incr count
        }
    }
}
set queries [open $::env(QUERIES)]
foreach line [split [read $queries] "\n"] {
    if {[llength $line] != 2} continue
    lassign $line name clock
    foreach edge {rise fall} {
        foreach delay {max min} {
            record $name $clock $edge $delay -from [get_clocks $clock] -${edge}_to [get_ports $name]
            incr count
        }
    }
}
close $queries
close $output
puts "model paths: $count reports written to $::env(PATHS)"
