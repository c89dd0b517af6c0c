# Clock gates on the routed layout
#
# The clock tree stage evens each gate against the free registers on
# placement estimates. Extracted, the softmax's small gates, with one level
# of buffers below them, came out about 20 ps earlier than that, and the
# accumulators' gates later. Each gate is balanced again here, in rounds on
# the open tools' extraction (balance_gates_routed in
# flow/clock_alignment.tcl).

source flow/clock_alignment.tcl
clock_parasitics
report_gates $corners "as routed"
balance_gates_routed
