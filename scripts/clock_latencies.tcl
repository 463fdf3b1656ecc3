# Clock sink latencies of one level

foreach name {DATABASE SDC_FILE LIB_FILES PLATFORM_DIR LATENCIES} {
    if {![info exists ::env($name)]} {
        error "clock latencies: $name is not set"
    }
}
if {![file readable $::env(DATABASE)]} {
    error "clock latencies: cannot read $::env(DATABASE)"
}

# Open the level at the slow corner with its clocks propagated
puts "clock latencies: reading $::env(DATABASE)"
read_db $::env(DATABASE)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set ::clock_tree_built 1
set ::MODE func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    puts "clock latencies: reading parasitics $::env(SPEF)"
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set out [open $::env(LATENCIES).partial w]

# Odb terminal of a timing pin name
proc db_iterm {name} {
    set name [string map {\\ ""} $name]
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { return NULL }
    return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# Follow a clock pin back through buffers and inverters to the clock gate or port that drives it
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return "port:[$bterm getName]"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "undriven" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return "gate:[$inst getName]"
        }
        set inputs {}
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} { lappend inputs $candidate }
        }
        if {[llength $inputs] != 1} { return "cell:[$inst getName]" }
        set net [[lindex $inputs 0] getNet]
    }
    return "too deep"
}

# Count the sinks each clock net drives directly, to tell a built tree from a bare net
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        puts $out "net [get_name $clock] [$net getName] [llength [$net getITerms]]"
    }
}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
        puts $out "net gate [$net getName] [llength [$net getITerms]]"
    }
}

# Record the latest rising arrival at each register and macro clock pin, and what drives it
foreach clock [all_clocks] {
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [db_iterm [get_full_name $pin]]
        if {$iterm eq "NULL"} {
            error "clock latencies: no database pin for [get_full_name $pin]"
        }
        set master [[$iterm getInst] getMaster]
        set kind [expr {[$master isBlock] ? "block" : "cell"}]
        puts $out "sink [get_name $clock] [string map {\\ ""} [get_full_name $pin]] [get_property $pin arrival_max_rise] $kind [$master getName] [clock_source $iterm]"
        incr count
    }
    puts "clock latencies: [get_name $clock] has $count register and macro clock pins"
}

# Record the clock pins of hard blocks and the outputs of clock gates
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "" || ![get_property $pin is_clock]} continue
            foreach clock [get_property $pin clocks] {
                puts $out "pin [get_name $clock] [get_full_name $pin] [get_property $pin arrival_max_rise] [$master getName]"
            }
        }
    } elseif {[string match ICG* [$master getName]]} {
        set pin [get_pins "[$inst getName]/GCLK"]
        foreach clock [get_property [get_pins "[$inst getName]/CLK"] clocks] {
            puts $out "gate [get_name $clock] [$inst getName] [get_property $pin arrival_max_rise] [clock_source [$inst findITerm CLK]]"
        }
    }
}

# Count the cells of each threshold, leaving out taps, fillers and decaps
set counts [dict create R 0 L 0 SL 0 other 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> threshold]} {
        dict incr counts $threshold
    } else {
        dict incr counts other
    }
}
puts $out "cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] [dict get $counts other]"
close $out
file rename -force $::env(LATENCIES).partial $::env(LATENCIES)
puts "clock latencies: wrote $::env(LATENCIES)"
