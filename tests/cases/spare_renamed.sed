# Netlist with one spare flop under a name that is no spare's

# Rename the first group's spare flop
s/\([ \\]\)spare_00_flop\([ ;(]\)/\1u_plain_flop\2/
