# Netlist for the equivalence check

set database [file join $::env(BUILD_DIR) 5_place $::env(DESIGN_NAME).odb]
if {[info exists ::env(EQCHECK_DB)]} {
    set database $::env(EQCHECK_DB)
}
read_db $database
set block [ord::get_db_block]

# Take the stitched scan outputs off, as the reference has none
# The flow keeps repair off the port nets, so each net is released first.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 0
        odb::dbBTerm_destroy $bterm
    }
}

# Tie the blocks' scan inputs low, as the RTL ties them
# The stitched chains drive these pins, but with scan_en at 0 a block reads none of them, which its own check
# proves under the same constant. Left on the chains, each would be a compare point that differs.
set tie_net NULL
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match {scan_in*} [[$iterm getMTerm] getName]]} continue
        if {$tie_net eq "NULL"} {
            set tie_net [odb::dbNet_create $block eqcheck_scan_tie]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] eqcheck_scan_tie_cell]
            [$tie findITerm L] connect $tie_net
        }
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
            $iterm disconnect
        }
        $iterm connect $tie_net
        puts "eqcheck netlist: [$inst getName]/[[$iterm getMTerm] getName] tied low"
    }
}

write_verilog -remove_cells {TAPCELL* FILLER*} $::env(EQCHECK_NETLIST)
