# global placement
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/global_place_pre.tcl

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
