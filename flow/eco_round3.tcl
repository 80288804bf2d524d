# settings of the third ECO round (flow/eco_round.tcl)
# The round hangs the one register clock pin over the clock slew limit in
# the sign-off of the second round's layout (801729c), and the clock pins of
# the two lane 1 registers that capture the worst setup paths, each on a
# buffer of its own (flow/eco_clock_pins.tcl), and repairs hold as every
# round does.
set ::eco_edits [file join $eco_dir eco_clock_pins.tcl]

# It repairs no setup path: the margin of -0.1 ns leaves the one endpoint
# at -0.011 ns as it is. Two runs of this round that repaired setup in lane
# 1 to a margin of 0.12 ns both made it worse (runs/closure.rst, section
# Third ECO round): one with the full move set (two buffers, +0.160 ns on
# its estimate, -1.046 ns after routing) and one with sizing and pin swaps
# only (six cells sized up, +0.135 ns on its estimate, -4.523 ns after
# routing). In both, nets of the changed cells beside lane 1's _26137_,
# with 60 to 140 um between their pins, were routed over 840 to 1,400 um
# by the incremental global route, which reported congestion there. That
# global route counts the routed wires as blockages; with guides over their
# pins' box (flow/eco_guides.tcl) the same repair routed at its pins' spread
# and ended at -0.075 ns, and with two passes and new estimates after each
# legalisation at -0.081 ns: lane 1 is 97% full there, so the legaliser put
# the new buffers 40 to 50 um from where the repair wanted them
# (runs/closure.rst, section ECO rounds: the incremental global route and
# the legaliser).
set ::eco_setup_margin -0.1

# The nets that the round routes again, the changed clock nets among them,
# get guides over their pins' box, since the session's global route sent
# repaired nets in lane 1 round (flow/eco_guides.tcl).
set ::eco_box_guide_span 400
