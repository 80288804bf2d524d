# register clock pins that get a clock buffer of their own (an ECO edit)
# Sourced by flow/eco.tcl in the third ECO round (flow/eco_round3.tcl),
# after the incremental global route has started and before the repairs, so
# that repair_timing times the new clock arrival.
#
# The sign-off of the layout after the second ECO round (801729c) read one
# register clock pin over the limit of 150 ps at the typical corner: plate
# 2's map_data[10] at 150.86 ps, with the next worst at 76.03 ps. The tree
# builder left that register on a 666 um net of its seventh level
# (clknet_7_65_0_clk_regs), whose other loads are three leaf buffers and a
# dummy load; the register sits 140 um east of the net's driver, on the
# way to the leaf buffer at the net's far end, whose input read 155.7 ps. A
# buffer beside the register gives its clock pin the edge of a short net
# of its own, and the long net keeps one input pin in the register's place.
# The register's clock then arrives later by the buffer's delay. At the
# typical corner in that sign-off its data into the SRAM's write data
# (A_DIN) had 5.89 ns of setup slack and its own data from u_regs'
# map_wdata 5.23 ns; the hold repair after this edit times both.
#
# Lane 1's part_final_sum[168] and part_final_carry[169] capture the one
# path left at -0.011 ns and the next one, which no setup repair by ECO has
# closed (runs/closure.rst, section ECO rounds: the incremental global route
# and the legaliser). Their clock pins get a buffer of their own too, so
# that their clock arrives later by its delay (useful skew). On the final
# database of the third round with the flow's extraction, their outgoing
# paths have +2.807 and +2.744 ns of setup slack at the slow corner, and
# their incoming paths +0.491 and +0.503 ns of hold slack at the fast corner,
# where the hold repair after this edit times them again. This edit has not
# yet run.
set clock_pins {
  {u_xbar.g_plate\[2\].map_data\[10\]$_DFF_P_/CLK}
  {g_lane\[1\].u_lane.part_final_sum\[168\]$_DFF_P_/CLK}
  {g_lane\[1\].u_lane.part_final_carry\[169\]$_DFF_P_/CLK}
}
set clock_pin_buffer sg13g2_buf_4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name $clock_pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    utl::error FLW 976 "no clock pin $name"
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set box [$inst getBBox]
  set x [expr {double([$box xMax]) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu}]
  set old_net [get_full_name [get_nets -of_objects $pin]]
  set buffer [insert_buffer -buffer_cell $clock_pin_buffer -load_pins $pin \
    -location [list $x $y] -buffer_name eco_clock_pin -net_name eco_clock_pin_net]
  set new_net [get_full_name [get_nets -of_objects $pin]]
  utl::info FLW 975 "[get_full_name $buffer] ($clock_pin_buffer) at $x $y drives $name, taken off $old_net onto $new_net"
}
