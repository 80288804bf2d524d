read_db $::env(RESULTS_DIR)/6_final.odb
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_spef $::env(VIEWS_DIR)/ordesa_mce_slow.spef

# Port budgets count from the mean arrival of the built tree, which the
# written constraints hold as each port's reference pin. Path groups only
# sort reports, so they are left to the chip's own constraints.
set mode $::env(VIEW_MODE)
rename group_path ""
proc group_path {args} {}
set ::clock_tree_built 1
source constraints/$mode.sdc
write_sdc -no_timestamp $::env(VIEWS_DIR)/ordesa_mce_$mode.sdc
