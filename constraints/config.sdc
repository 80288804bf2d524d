# configuration registers
# A configuration set changes only while no pose uses it, and a pose takes it
# only after a later commit, which needs a ring request of its own (asserted
# in mce_regs and ordesa_mce). Every path from a configuration register
# therefore has at least two cycles.
set config_registers [get_cells {*u_lane.g_set*value* u_regs.plate_x0* u_regs.plate_y0* u_regs.pitch* u_regs.scale3* u_regs.scale6*}]
set_multicycle_path 2 -setup -from $config_registers
# hold stays at the launching edge
set_multicycle_path 1 -hold -from $config_registers
