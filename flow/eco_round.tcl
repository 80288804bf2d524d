# a further ECO round on the previous round's result
# flow/eco.tcl repairs the router's result (5_3_fillcell.odb with
# 5_route.sdc and the router's report 5_route_drc.rpt) into 5_route.odb. Round
# ECO_ROUND (2 or more) gives it the previous round's result,
# 5_eco_round<N-1>.odb with its router report, under those names, in results
# and reports folders of its own, so that the previous round's files stay as
# they are and the round can run again. It keeps its result as
# 5_eco_round<N>.odb for the next round and writes it over 5_route.odb.
#
# On the route of e1169d2 the first round took setup from -0.256 ns to
# +0.071 ns on its estimate, and its extraction after routing gave -0.020 ns
# on one endpoint; the second round repaired that endpoint to +0.072 ns on
# its estimate and its extraction gave -0.011 ns (runs/closure.rst). Both
# rounds lost 0.08 to 0.09 ns between their estimate, which gives the nets
# that they route again their placement length, and the extraction of those
# nets after routing.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set round $::env(ECO_ROUND)
set previous [expr {$round - 1}]
set source_db $results/5_eco_round$previous.odb
set source_drc $reports/5_eco_round${previous}_drc.rpt
foreach file [list $source_db $source_drc] {
  if {![file exists $file]} {
    utl::error FLW 978 "no result of round $previous: $file"
  }
}

# settings of this round: flow/eco_round<N>.tcl where a round has any
set eco_dir [file dirname [file normalize [info script]]]
set settings [file join $eco_dir eco_round$round.tcl]
if {[file exists $settings]} {
  source $settings
}

set round_results $results/eco_round$round
set round_reports $reports/eco_round$round
file delete -force $round_results $round_reports
file mkdir $round_results $round_reports
set ::env(ECO_ROUND_SOURCE) $source_db
set ::env(ECO_ROUND_INPUT) $round_results/5_3_fillcell.odb
exec openroad -exit -no_init -threads $::env(NUM_CORES) \
  [file join $eco_dir eco_round_input.tcl] >@ stdout 2>@ stderr
file link -symbolic $round_results/5_route.sdc $results/5_route.sdc
file copy $source_drc $round_reports/5_route_drc.rpt

set ::env(RESULTS_DIR) $round_results
set ::env(REPORTS_DIR) $round_reports
source [file join $eco_dir eco.tcl]
set ::env(RESULTS_DIR) $results
set ::env(REPORTS_DIR) $reports
file copy -force $round_results/5_route.odb $results/5_eco_round$round.odb
file copy -force $round_reports/5_eco_drc.rpt $reports/5_eco_round${round}_drc.rpt
file copy -force $round_results/5_route.odb $results/5_route.odb
