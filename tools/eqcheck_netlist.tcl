# Placed netlist for the equivalence check

read_db [file join $::env(BUILD_DIR) 5_place $::env(DESIGN_NAME).odb]
set block [ord::get_db_block]

# Take the stitched scan outputs off, as the reference has none
# The flow keeps repair off the port nets, so each net is released first.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 0
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog -remove_cells {TAPCELL*} $::env(EQCHECK_NETLIST)
