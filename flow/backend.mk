# global placement
# The unit regions hold each unit together, and timing-driven placement
# stopped for over 20 minutes in its first buffering pass with them, reducing
# the parasitics of one large net again and again. Buffering waits for the
# resize step after global placement.
export GPL_TIMING_DRIVEN = 0

# clock tree
# flow/clock.tcl builds the tree and repairs timing in a stage of its own,
# run in place of the installed clock step.
export CLOCK_REPAIR_TNS ?= 50
export CLOCK_REPAIR_ITERATIONS ?= 1000
export HOLD_SLACK_MARGIN = 0.05

# global route
# Timing is repaired once, after the tree, while the block still misses its
# clock by nanoseconds.
export SKIP_INCREMENTAL_REPAIR = 1

# fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
