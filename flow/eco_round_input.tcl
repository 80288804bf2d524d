# the second ECO round's input: the first round's result without fill cells
# flow/eco.tcl takes the fill cells out after it has estimated parasitics.
# The router's result has no supply pins connected on its fill cells, but the
# first round's result has (its global_connect joins them), and taking such
# cells out after the estimate leaves the estimator with nets to update, so
# that repair_timing stops at once (EST-0104, "inconsistent parasitics
# state"), as the second round's first run did. The fill cells are taken
# out here, in a session of its own, and flow/eco.tcl places them again.
read_db $::env(ECO_ROUND_SOURCE)
remove_fillers
write_db $::env(ECO_ROUND_INPUT)
