# Abstract with a moved pin and no ground pin

# Move the last shape of one pin, its edge shape, east by dx um, and drop the VSS pin
# The shapes ahead of it are the lane's own wires that the pin window script shows as part of the pin.
# Variables: pin, dx
$0 == "  PIN VSS" { dropping = 1 }
dropping {
    if ($0 == "  END VSS") {
        dropping = 0
        dropped = 1
    }
    next
}
$0 == "  PIN " pin { inside = 1; count = 0 }
inside {
    held[++count] = $0
    if ($1 == "RECT")
        last = count
    if ($0 == "  END " pin) {
        inside = 0
        if (last) {
            split(held[last], words, " ")
            held[last] = sprintf("        RECT  %.3f %s %.3f %s ;", words[2] + dx, words[3], words[4] + dx, words[5])
            moved = 1
        }
        for (line = 1; line <= count; line++)
            print held[line]
    }
    next
}
{ print }

# Refuse an abstract that did not hold both
END {
    if (!moved || !dropped) {
        print "abstract_moved_pin: " (moved ? "" : "no shape of " pin " ") (dropped ? "" : "no VSS pin ") "found" > "/dev/stderr"
        exit 1
    }
}
