# settings of the third ECO round (flow/eco_round.tcl)
# A setup margin above the 0.08 to 0.09 ns that the first two rounds lost
# between their estimate and the extraction after routing. In the sign-off
# of the second round's layout (801729c), 7 endpoints of 32,184 had less
# than 0.12 ns of setup slack at the slow corner.
set ::eco_setup_margin 0.12
# The one register clock pin over the clock slew limit in that sign-off gets
# a buffer of its own.
set ::eco_edits [file join $eco_dir eco_clock_pins.tcl]
