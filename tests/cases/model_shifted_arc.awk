# Timing model with one arc shifted

# Raise every entry of one constraint table by delta ps
# Variables: pin, type (timing_type), table (rise_constraint or fall_constraint), delta
/^ *pin\(/ { inside = ($0 ~ "pin\\(\"" pin "\"\\)") }
inside && $0 ~ "timing_type : " type ";" { armed = 1 }
armed && $0 ~ table "\\(" { raising = 1; armed = 0 }
raising && /values\(/ { active = 1 }
active {
    line = $0
    out = ""
    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
        out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) + delta)
        line = substr(line, RSTART + RLENGTH)
    }
    print out line
    if ($0 ~ /\);/) {
        active = 0
        raising = 0
        shifted++
    }
    next
}
{ print }

# Refuse a model where the arc was not found exactly once
END {
    if (shifted != 1) {
        print "model_shifted_arc: " shifted + 0 " tables of " pin " " type " changed, one expected" > "/dev/stderr"
        exit 1
    }
}
