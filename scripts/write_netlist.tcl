# Netlist of a saved database

foreach name {DATABASE NETLIST} {
    if {![info exists ::env($name)]} {
        error "write netlist: $name is not set"
    }
}
if {![file readable $::env(DATABASE)]} {
    error "write netlist: cannot read $::env(DATABASE)"
}

puts "write netlist: reading $::env(DATABASE)"
read_db $::env(DATABASE)

# Write to a temporary name, so that a failed run leaves no netlist behind
file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST).partial
file rename -force $::env(NETLIST).partial $::env(NETLIST)
puts "write netlist: wrote $::env(NETLIST)"
