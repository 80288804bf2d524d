# antenna repair with margin at global route
# The route of flow 102aa62 was clean at global route (no antenna violation)
# and found 180 after detailed routing, whose diodes then sent the router
# back to its first iteration (15,829 violations). Nets within 30% of the
# ratio limit get their diodes here, before detailed routing.
repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
