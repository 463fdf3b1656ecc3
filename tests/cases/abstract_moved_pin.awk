# Abstract with a moved pin and no ground pin

# Move the first shape of one pin east by dx um, and drop the VSS pin
# Variables: pin, dx
$0 == "  PIN VSS" { dropping = 1 }
dropping {
    if ($0 == "  END VSS") {
        dropping = 0
        dropped = 1
    }
    next
}
$0 == "  PIN " pin { inside = 1 }
inside && $1 == "RECT" && !moved {
    $2 += dx
    $4 += dx
    $0 = "        " $0
    moved = 1
}
$0 == "  END " pin { inside = 0 }
{ print }

# Refuse an abstract that did not hold both
END {
    if (!moved || !dropped) {
        print "abstract_moved_pin: " (moved ? "" : "no shape of " pin " ") (dropped ? "" : "no VSS pin ") "found" > "/dev/stderr"
        exit 1
    }
}
