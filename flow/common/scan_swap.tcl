# Scan flop swap

source [file join [file dirname [info script]] open.tcl]
open_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Take the registers' output inverters into their readers first, and keep the netlist that results
source [file join [file dirname [info script]] absorb_inverters.tcl]
absorb::run
file mkdir [file join $::env(BUILD_DIR) 2_scan]
write_verilog [file join $::env(BUILD_DIR) 2_scan $::env(DESIGN_NAME)_absorbed.v]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# Replace each plain flop by the scan flop of the same drive and threshold
# SDFH keeps D, CLK and QN of DFFHQN, so the data connections move across unchanged.
# Flops with an asynchronous reset have no scan twin and stay as they are.
set swapped 0
set kept 0
set in_regions 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive threshold]} {
        if {[[$inst getMaster] isSequential]} { incr kept }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set region [$inst getRegion]
    set scan_inst [odb::dbInst_create $block $scan_master "${inst_name}__scan"]
    odb::dbInst_destroy $inst
    $scan_inst rename $inst_name
    # The new flop takes the old one's floorplan region, which the destroyed instance would otherwise take with it
    if {$region ne "NULL"} {
        $region addInst $scan_inst
        incr in_regions
    }
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    incr swapped
}
puts "scan swap: $swapped flops replaced, $kept sequential cells kept, $in_regions kept in their regions"

save_stage 2_scan
