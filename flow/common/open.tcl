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
