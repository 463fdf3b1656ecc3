# Clock latencies with one late sink

# Delay the first sink of one clock by delay ps
# Variables: clock, delay
$1 == "sink" && $2 == clock && $5 == "cell" && !done {
    $4 += delay
    done = 1
}
{ print }

# Refuse latencies without such a sink
END {
    if (!done) {
        print "clock_late_sink: no " clock " sink found" > "/dev/stderr"
        exit 1
    }
}
