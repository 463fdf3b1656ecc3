# Absorb the output inverters of the registers into the gates that read them
#
# The kit's flops give only QN, and synthesis keeps each register in its own polarity, so a register that
# logic reads in its true value gets an inverter on QN. Where every reader of that inverter is an
# AND-OR or OR-AND gate with an inverting twin of the same pins, each reader becomes the twin with every
# input taken in its complement: the register's input becomes QN, and each other input the net that
# already holds its complement, or one shared inverter. The function of every net stays as it was
# (De Morgan), the registers keep their names, and the inverter goes. Most such readers are the hold
# multiplexers of enabled registers, whose other inputs are selects and write data that many
# registers share, so one inverter on a shared net stands for dozens of removed ones.
#
# The procedure works on the linked block of the current database and reports what it changed.

namespace eval absorb {
    # Reader kind -> inverting twin, and the twin's drive by the reader's drive
    variable twins {
        AND2 {NOR2 {x2 x1 x4 x2 x6 x2}}
        OR2 {NAND2 {x2 x1 x4 x2 x6 x2}}
        AO21 {OAI21 {x1 x1 x2 x1}}
        AO22 {OAI22 {x1 x1 x2 x1}}
        OA21 {AOI21 {x2 x1}}
        OA22 {AOI22 {x2 x1}}
    }
}

# The master's kind, drive and threshold, or an empty list
proc absorb::cell_parts {master_name} {
    if {[regexp {^([A-Z]+[0-9]*)(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> kind drive threshold]} {
        return [list $kind $drive $threshold]
    }
    return {}
}

# The reader's input pins mapped to the twin's pins, or an empty list if the reader has no twin.
# AO32 with two equal inputs in its three-input product is an AO22 in effect.
proc absorb::twin_of {inst} {
    variable twins
    set parts [cell_parts [[$inst getMaster] getName]]
    if {$parts eq ""} { return {} }
    lassign $parts kind drive threshold
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            if {[$iterm getNet] eq "NULL"} { return {} }
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    if {$kind eq "AO32"} {
        set a [list [dict get $pins A1] [dict get $pins A2] [dict get $pins A3]]
        set distinct [lsort -unique $a]
        if {[llength $distinct] != 2} { return {} }
        set map [dict create A1 [lindex $distinct 0] A2 [lindex $distinct 1] \
            B1 [dict get $pins B1] B2 [dict get $pins B2]]
        return [list OAI22x1_ASAP7_75t_$threshold $map]
    }
    if {![dict exists $twins $kind]} { return {} }
    lassign [dict get $twins $kind] twin drives
    set twin_drive x1
    if {[dict exists $drives $drive]} { set twin_drive [dict get $drives $drive] }
    return [list ${twin}${twin_drive}_ASAP7_75t_$threshold $pins]
}

proc absorb::is_inverter {inst} {
    return [regexp {^INVx[0-9]+_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]
}

proc absorb::output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

proc absorb::input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

# Readers of a net, as instances, and whether a port or a non-logic pin reads it
proc absorb::readers {net} {
    set insts {}
    set plain 1
    if {[llength [$net getBTerms]] > 0} { set plain 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        lappend insts [$iterm getInst]
    }
    return [list $plain [lsort -unique $insts]]
}

# The net that already holds the complement of a net, or NULL.
# Inverters in the removal set do not count as readers.
proc absorb::existing_complement {net removed} {
    if {$net eq "NULL"} { return "NULL" }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_inverter $inst]} { continue }
        if {[$iterm isOutputSignal]} {
            return [input_net $inst]
        }
        if {[dict exists $removed [$inst getName]]} { continue }
        set out [output_net $inst]
        if {$out ne "NULL"} { return $out }
    }
    return "NULL"
}

proc absorb::run {} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Candidates: an inverter on a register's QN whose readers all have twins
    set candidates {}
    set readers_of {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} { continue }
        set qn [$inst findITerm QN]
        if {$qn eq "NULL" || [$qn getNet] eq "NULL"} { continue }
        foreach iterm [[$qn getNet] getITerms] {
            set inverter [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_inverter $inverter]} { continue }
            set q [output_net $inverter]
            if {$q eq "NULL"} { continue }
            lassign [readers $q] plain insts
            if {!$plain || [llength $insts] == 0} { continue }
            set ok 1
            foreach reader $insts {
                if {[twin_of $reader] eq ""} { set ok 0; break }
            }
            if {$ok} {
                dict set candidates [$inverter getName] [list $inverter $insts]
            }
        }
    }

    # Complements that would have to be made, counted over all candidates
    set removed {}
    dict for {name entry} $candidates { dict set removed $name 1 }
    set needs {}
    set uses {}
    dict for {name entry} $candidates {
        lassign $entry inverter insts
        set q [output_net $inverter]
        set missing {}
        foreach reader $insts {
            lassign [twin_of $reader] twin pins
            dict for {pin net} $pins {
                if {$net eq $q} { continue }
                if {[existing_complement $net $removed] eq "NULL"} {
                    lappend missing [$net getName]
                }
            }
        }
        set missing [lsort -unique $missing]
        dict set needs $name $missing
        foreach net_name $missing { dict incr uses $net_name }
    }

    # Take a candidate only if each inverter it needs is shared with another candidate
    set taken {}
    dict for {name entry} $candidates {
        set shared 1
        foreach net_name [dict get $needs $name] {
            if {[dict get $uses $net_name] < 2} { set shared 0; break }
        }
        if {$shared} { dict set taken $name $entry }
    }
    set removed {}
    dict for {name entry} $taken { dict set removed $name 1 }

    # Rewrite each reader once, with every input in its complement
    set made {}
    set rewritten 0
    set added 0
    set inv_master [$db findMaster INVx1_ASAP7_75t_R]
    set reader_names {}
    dict for {name entry} $taken {
        foreach reader [lindex $entry 1] { lappend reader_names [$reader getName] }
    }
    foreach reader_name [lsort -unique $reader_names] {
        set reader [$block findInst $reader_name]
        lassign [twin_of $reader] twin_name pins
        set twin_master [$db findMaster $twin_name]
        if {$twin_master eq "NULL"} { error "absorb: no cell $twin_name" }
        set complements {}
        dict for {pin net} $pins {
            set complement [existing_complement $net $removed]
            if {$complement eq "NULL"} {
                set net_name [$net getName]
                if {[dict exists $made $net_name]} {
                    set complement [dict get $made $net_name]
                } else {
                    set complement [odb::dbNet_create $block "${net_name}__absorb_n"]
                    set new_inverter [odb::dbInst_create $block $inv_master "${net_name}__absorb_inv"]
                    [$new_inverter findITerm A] connect $net
                    [$new_inverter findITerm Y] connect $complement
                    dict set made $net_name $complement
                    incr added
                }
            }
            dict set complements $pin $complement
        }
        set out [output_net $reader]
        set region [$reader getRegion]
        set twin [odb::dbInst_create $block $twin_master "${reader_name}__absorb"]
        odb::dbInst_destroy $reader
        if {$region ne "NULL"} {
            $region addInst $twin
        }
        $twin rename $reader_name
        dict for {pin net} $complements {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm Y] connect $out
        incr rewritten
    }

    # Remove the inverters that nothing reads now
    set dropped 0
    dict for {name entry} $taken {
        set inverter [lindex $entry 0]
        set q [output_net $inverter]
        lassign [readers $q] plain insts
        if {[llength $insts] == 0 && $plain} {
            odb::dbInst_destroy $inverter
            odb::dbNet_destroy $q
            incr dropped
        }
    }
    puts [format "absorb: %d register inverters removed, %d readers rewritten, %d shared inverters added (%d candidates)" \
        $dropped $rewritten $added [dict size $candidates]]
    return [list $dropped $rewritten $added]
}
