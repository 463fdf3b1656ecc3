# Worst slacks of a finished level under one set of constraints

foreach name {DATABASE SPEF LIB_FILES SDC_FILE SLACKS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "slacks: $name is not set"
    }
}

# Read the routed level at one corner with its wires
read_db $::env(DATABASE)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_spef $::env(SPEF)

# Read the constraints: sign-off's with its mode, the built tree and sign-off's port reference, or a hand-off file as it stands
# A hand-off file must be plain SDC, so every line must start with a known command and call only object queries.
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
    source [file join [file dirname [info script]] port_reference.tcl]
    set ::clock_tree_built 1
    set ::MODE $::env(MODE)
} else {
    set commands {create_clock create_generated_clock current_design set_clock_uncertainty set_propagated_clock
        set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_load
        set_driving_cell set_case_analysis set_timing_derate set_clock_groups set_disable_timing set_max_transition
        set_max_capacitance set_max_fanout set_clock_latency set_input_transition set_clock_transition}
    set file [open $::env(SDC_FILE)]
    set text [read $file]
    close $file
    set number 0
    foreach line [split [regsub -all {\\\n} $text " "] "\n"] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        regexp {^(\S+)} $line -> first
        if {$first ni $commands} {
            error "slacks: $::env(SDC_FILE) line $number is no plain SDC command: [string range $line 0 80]"
        }
        set bare [regsub -all {\{[^\}]*\}} $line ""]
        foreach {match call} [regexp -all -inline {\[\s*(\S+)} $bare] {
            if {$call ni {get_ports get_pins get_clocks get_cells get_nets get_lib_cells list}} {
                error "slacks: $::env(SDC_FILE) line $number calls $call"
            }
        }
        if {[string first "\$" $bare] >= 0} {
            error "slacks: $::env(SDC_FILE) line $number reads a variable"
        }
    }
}
with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $messages
if {[regexp {Error|Warning|WARNING|ERROR|not found} $messages]} {
    error "slacks: reading $::env(SDC_FILE) gave messages"
}

# Write the worst slack of each path group, then the totals
set output [open $::env(SLACKS) w]
foreach delay {max min} {
    with_output_to_variable report { report_checks -path_delay $delay -group_path_count 1 -format end -digits 3 }
    set group ""
    foreach line [split $report "\n"] {
        if {[regexp {group (\S+)} $line -> group]} continue
        if {$group ne "" && [regexp {(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} $line -> slack]} {
            puts $output "$delay $group $slack"
        }
    }
    puts $output [format "%s worst %.3f" $delay [worst_slack -$delay]]
    puts $output [format "%s total %.3f" $delay [total_negative_slack -$delay]]
}
close $output
puts "slacks: [read [open $::env(SLACKS)]]"
