# Hand-off constraints, netlists and abstract

foreach name {DESIGN_NAME DATABASE SPEF SDC_FILE MODE VIEW_CORNER LIB_FILES HANDOFF_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff: $name is not set"
    }
}
set design $::env(DESIGN_NAME)
set mode $::env(MODE)
set corner $::env(VIEW_CORNER)
set folder $::env(HANDOFF_DIR)
file mkdir $folder

# Read the finished level at one corner with its extracted wires
puts "handoff: $design, $mode mode, $corner corner"
read_db $::env(DATABASE)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_spef $::env(SPEF)

# Read the sign-off constraints of this mode with the built tree
# Every port delay counts from the register that sign-off takes at this corner, so the file holds one corner only.
source [file join [file dirname [info script]] .. .. scripts port_reference.tcl]
set ::clock_tree_built 1
set ::MODE $mode
with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $messages
if {[regexp {STA-0366|STA-0471|not found} $messages]} {
    error "handoff: $::env(SDC_FILE) names objects that $design lacks"
}
if {![dict size $::port_reference::chosen]} {
    error "handoff: $::env(SDC_FILE) took no port reference from the sign-off helper"
}
puts [format "handoff: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner [worst_slack -max] [worst_slack -min]]

# Write the constraints with every delay as a number
# The driving cell loses its library's name, so that the same line serves every corner's libraries.
set sdc [file join $folder ${design}_${mode}_$corner.sdc]
write_sdc -no_timestamp $sdc.raw
set input [open $sdc.raw]
set text [read $input]
close $input
file delete $sdc.raw
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text

# State the reference of the port delays below the writer's own lines
set header [list "# Hand-off constraints of $design, $mode mode, $corner corner, written by flow/handoff/constraints.tcl from $::env(SDC_FILE)" \
    "# Each port delay counts from the clock pin of the register nearest the mean arrival of its clock's flops and latches" \
    "# (macros left out, each midway between early and late) at this corner, as sign-off takes it, and from the clock's own" \
    "# pin where the clock reaches no such register:"]
dict for {clock found} $::port_reference::chosen {
    if {[llength $found]} {
        lappend header [format "#   %s: %s, %.1f ps, mean %.1f ps over %d registers" $clock {*}$found]
    } else {
        lappend header "#   $clock: its pin"
    }
}
set lines [split $text "\n"]
set first 0
while {[regexp {^# (generated-by|libraries):} [lindex $lines $first]]} { incr first }
set text [join [linsert $lines $first {*}$header] "\n"]
set output [open $sdc w]
puts -nonewline $output $text
close $output
puts "handoff: wrote $sdc"

# Write the netlists and the abstract where asked
if {[info exists ::env(NETLISTS)] && $::env(NETLISTS) ne ""} {
    write_verilog -remove_cells {FILLER* TAPCELL*} [file join $folder $design.v]
    write_verilog -include_pwr_gnd -remove_cells {FILLER*} [file join $folder ${design}_pg.v]
    puts "handoff: wrote the netlists of $design"
}
if {[info exists ::env(ABSTRACT)] && $::env(ABSTRACT) ne ""} {
    # Block every layer in use, so that the level above crosses only on free layers
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
    puts "handoff: wrote $::env(ABSTRACT)"
}
