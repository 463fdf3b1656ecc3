# Netlist and parasitics of a routed level

foreach name {DATABASE NETLIST SPEF PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "extract level: $name is not set"
    }
}
if {![file readable $::env(DATABASE)]} {
    error "extract level: cannot read $::env(DATABASE)"
}

puts "extract level: reading $::env(DATABASE)"
read_db $::env(DATABASE)

# Extract the routed wires with the kit's rules
# The kit has one set of extraction rules, so the slow and fast corners share these parasitics.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Write both to temporary names, so that a failed run leaves neither behind
file mkdir [file dirname $::env(NETLIST)] [file dirname $::env(SPEF)]
write_verilog $::env(NETLIST).partial
write_spef $::env(SPEF).partial
file rename -force $::env(NETLIST).partial $::env(NETLIST)
file rename -force $::env(SPEF).partial $::env(SPEF)
puts "extract level: wrote $::env(NETLIST) and $::env(SPEF)"
