# Placed DEF with a south pin on the north edge

# Move one pin from the south edge to the north edge, keeping its x
# Variables: pin
$1 == "DIEAREA" { top = $8 }
$1 == "-" && $2 == pin { inside = 1 }
inside && /\+ (PLACED|FIXED) \(/ {
    for (field = 1; field <= NF; field++) {
        if ($field == "(") {
            $(field + 2) = top - $(field + 2)
            break
        }
    }
    $0 = "        " $0
    moved = 1
}
inside && /;/ { inside = 0 }
{ print }

# Refuse a DEF without the pin
END {
    if (!moved || !top) {
        print "floorplan_pin_north: pin " pin " or the die area not found" > "/dev/stderr"
        exit 1
    }
}
