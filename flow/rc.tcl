# wire parasitics for the flow's estimates, correlated with the sign-off
# The platform's per-layer values come from small designs. On the frozen RTL's
# routed layout the sign-off's extraction (the kit's OpenRCX rules) gave 1.40
# times the placement estimate's wire capacitance over 2,760 sampled signal
# nets, and 1.9 times the global route's on nets of over 100 fF; setup fell
# from -0.026 ns (placement estimate of the final netlist) and -0.536 ns
# (global route) to -1.922 ns at the sign-off. A least-squares fit of the
# extracted wire capacitance of those nets on their routed length per layer
# (R2 0.988) gives the per-layer values below in fF/um: Metal5, which carries
# 41% of the length, has three times the platform's 0.086 fF/um. Placement
# estimates use one value for all layers, the platform's times the measured
# 1.395. The sign-off times every corner on the same extraction, and so do
# these. With them the final netlist estimates at -1.738 ns on placement and
# -1.899 ns on its global routes, against the sign-off's -1.922 ns.
# Clock nets keep the platform's values, which already put the clock's
# insertion delay 0.4 ns above the extraction's. Vias take the resistance
# that the sign-off gives the cut layers. Derivation and scripts:
# runs/closure.rst, section "Parasitics of the flow against the sign-off".
source $::env(PLATFORM_DIR)/setRC.tcl

set fit_ff_per_um {Metal2 0.1736 Metal3 0.2264 Metal4 0.1871 Metal5 0.2544}
set placement_ff_per_um 0.2414

foreach corner {slow fast} {
  dict for {layer cap} $fit_ff_per_um {
    set ohms [expr {[est::layer_resistance [[ord::get_db_tech] findLayer $layer] [sta::find_scene $corner]] * 1e-9}]
    set_layer_rc -corner $corner -layer $layer -resistance $ohms \
      -capacitance [expr {$cap * 1e-3}]
  }
  set ohms [expr {[est::wire_signal_resistance [sta::find_scene $corner]] * 1e-9}]
  set_wire_rc -corner $corner -signal \
    -resistance $ohms -capacitance [expr {$placement_ff_per_um * 1e-3}]
}
foreach {via kohms} {Via1 0.020 Via2 0.020 Via3 0.020 Via4 0.020 TopVia1 0.004 TopVia2 0.0022} {
  set_layer_rc -via $via -resistance $kohms
}
