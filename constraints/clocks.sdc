# core and ring clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup $core_uncertainty [get_clocks clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Report the crossbar and the reduction tree apart from other core paths.
# Both run the length of the block and set the clock.
group_path -name xbar -from [get_cells *u_bank_*rdata_q*] -to [get_cells *u_lane*]
# Lane solve partials into the adder tree's sum, the pose update and the
# output register, which takes the port's name in the netlist.
group_path -name reduce -from [get_cells {*u_lane.part_sum[* *u_lane.part_carry[* *u_lane.final_part[* *u_lane.final_up[*}] \
  -to [get_cells {*u_reduce.tsum_q* *u_reduce.update_* *u_out.pose_out_data*}]
# The scheduler's engine state, one copy for each lane, into the lanes'
# control picks. The accepting cycle decides it, so it crosses in one cycle.
group_path -name broadcast -from [get_cells {u_sched.lane_empty* u_sched.lane_sets*}] -to [get_cells *u_lane*]
