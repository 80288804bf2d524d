# antenna repair with margin after detailed routing
# The routed wires of flow 102aa62 broke the ratio on 180 nets that the global
# route had passed, and five rounds of the stock repair, each of which sends
# the router back to its first iteration, still left one net at 520 against
# 200. Each round here also takes the nets within 30% of the limit, as the
# repair at global route does.
rename repair_antennas repair_antennas_stock
proc repair_antennas {args} {
  repair_antennas_stock -ratio_margin 30 {*}$args
}
