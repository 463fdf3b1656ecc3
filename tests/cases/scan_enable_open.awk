# Netlist with one scan flop's scan enable tied off

# Tie the scan enable of the first scan flop to 0
/^ *SDF[HL]x[0-9]+_ASAP7_75t_/ && !done {
    inside = 1
    flop = $2
}
inside && /\.SE\(/ {
    sub(/\.SE\([^)]*\)/, ".SE(1'b0)")
    inside = 0
    done = 1
}
{ print }

# Refuse a netlist without a scan flop
END {
    if (!done) {
        print "scan_enable_open: no scan flop found" > "/dev/stderr"
        exit 1
    }
    print "scan_enable_open: scan enable of " flop " tied to 0" > "/dev/stderr"
}
