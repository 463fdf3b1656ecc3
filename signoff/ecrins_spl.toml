include = ["signoff/ecrins_spl.limits.toml", "signoff/ecrins_spl.common.toml"]
design = "designs/ecrins_spl.json"

[files]
synth = "build/ecrins_spl/synth/ecrins_spl.v"
def = "build/ecrins_spl/final/ecrins_spl.def"
gds = "build/ecrins_spl/final/ecrins_spl.gds"

# The data-flow bench on a receive buffer whose empty flag misses the head word and the word it sends,
# with the RTL's assertions and with the bench's own checks alone
[[fault]]
name = "rx_empty_in_flight"
patch = "tests/dataflow/faults/rx_empty_in_flight.patch"
command = "make dataflow-bench"
says = "dataflow-bench: rx_drop FAIL"

[[fault]]
name = "rx_empty_in_flight_bench_checks"
patch = "tests/dataflow/faults/rx_empty_in_flight.patch"
command = "make dataflow-bench DATAFLOW_ASSERT=off"
says = "was never taken by the receive buffer"
