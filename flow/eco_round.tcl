# a further ECO round on the ECO stage's own result
# flow/eco.tcl repairs the router's result (5_3_fillcell.odb with
# 5_route.sdc and the router's report 5_route_drc.rpt) into 5_route.odb. This
# round gives it the first round's result under those names, in results and
# reports folders of its own, so that the first round's files stay as they
# are and the round can run again, and writes its result over 5_route.odb.
# On the route of e1169d2 the first round took setup from -0.256 ns to
# +0.071 ns on its estimate, and its extraction after routing gave -0.020 ns
# on one endpoint (runs/closure.rst): the nets that it routed again came out
# longer than their placement estimate.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set first $results/5_eco_round1.odb
if {![file exists $first]} {
  utl::error FLW 978 "no first-round result $first"
}
set round_results $results/eco_round2
set round_reports $reports/eco_round2
file delete -force $round_results $round_reports
file mkdir $round_results $round_reports
set ::env(ECO_ROUND_SOURCE) $first
set ::env(ECO_ROUND_INPUT) $round_results/5_3_fillcell.odb
exec openroad -exit -no_init -threads $::env(NUM_CORES) \
  [file join [file dirname [file normalize [info script]]] eco_round_input.tcl] >@ stdout 2>@ stderr
file link -symbolic $round_results/5_route.sdc $results/5_route.sdc
file copy $reports/5_eco_round1_drc.rpt $round_reports/5_route_drc.rpt

set ::env(RESULTS_DIR) $round_results
set ::env(REPORTS_DIR) $round_reports
source [file join [file dirname [file normalize [info script]]] eco.tcl]
set ::env(RESULTS_DIR) $results
set ::env(REPORTS_DIR) $reports
file copy -force $round_results/5_route.odb $results/5_route.odb
