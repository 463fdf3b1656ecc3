# Hand-off timing model at one corner

foreach name {DESIGN_NAME DATABASE SPEF SDC_FILE LIB_FILES VIEW_CORNER HANDOFF_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff: $name is not set"
    }
}
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)

# Read the finished level at this corner alone
# With several corners loaded, every model would take the slow corner's clock to output.
puts "handoff: $design timing model at the $corner corner"
read_db $::env(DATABASE)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_spef $::env(SPEF)

# Read the functional constraints without drivers
# A driving cell on the clock port would count its own delay into every arc.
with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $messages
if {[regexp {STA-0366|STA-0471|not found} $messages]} {
    error "handoff: $::env(SDC_FILE) names objects that $design lacks"
}
puts [format "handoff: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

set name ${design}_$corner
write_timing_model -library_name $name [file join $::env(HANDOFF_DIR) $name.lib]
puts "handoff: wrote $name.lib"
