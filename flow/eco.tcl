source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the routed wires
# The platform's extraction rules are nominal, so each corner scales the
# capacitance as the sign-off's corners do (12% up at slow, down at fast).
proc read_routed_parasitics {} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $::env(RESULTS_DIR)/5_eco_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_$corner.spef
  }
}

proc report_slack {stage} {
  puts "slack $stage the repair"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -max -digits 1
  report_tns -min -digits 1
  puts "setup endpoints [sta::endpoint_violation_count max], hold endpoints [sta::endpoint_violation_count min]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

read_routed_parasitics
report_slack before

# places of the cells before the edits
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# repairs on the routed database
remove_fillers
global_route -start_incremental
source [file join [file dirname [info script]] clock_fanout.tcl]
split_clock_fanout 8 sg13g2_buf_8
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
detailed_placement
check_placement -verbose

# Every net of a new, resized or moved cell loses its wires, so that global
# and detailed routing take it again; the rest keep theirs.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}

# Signal nets in the router's last violations are routed again too. The
# route of flow 102aa62 ended on six violations on Metal2 between signal
# wires and gated clock roots, which keep their double spacing.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
  utl::error FLW 983 "no router report $drc_report"
}
set stream [open $drc_report]
set offenders 0
while {[gets $stream line] >= 0} {
  if {![regexp {srcs:(.*)} $line -> sources]} continue
  foreach source [regexp -all -inline {net:\S+} $sources] {
    set net [$block findNet [string range $source 4 end]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set touched [$net getName] $net
    incr offenders
  }
}
close $stream
utl::info FLW 984 "$offenders signal nets named in the router's violations"

# nets on SRAM pins and ports
# Their pins lie off the routing grid, and the router cannot read back its own
# jogs onto them from the database (DRT-1010, non-orthogonal wire), which
# stopped the first ECO route on 49 such nets and a later one on an SRAM's
# clock net. They are routed again as well.
set edge_nets 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set touched [$net getName] $net
    incr edge_nets
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  dict set touched [$net getName] $net
  incr edge_nets
}
utl::info FLW 985 "$edge_nets SRAM and port pins"
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 981 "[dict size $touched] nets rerouted"
global_route -end_incremental -allow_congestion

if {[env_var_equals ECO_SKIP_DETAILED_ROUTE 1]} {
  orfs_write_db $::env(RESULTS_DIR)/5_eco_unrouted.odb
  exit
}

# detailed routing with the flow's own arguments
set arguments {-verbose 1}
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt {*}$arguments
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt {*}$arguments
  incr rounds
}

filler_placement $::env(FILL_CELLS)
global_connect
if {![design_is_routed]} {
  utl::error FLW 982 "nets left unrouted after the repair"
}

read_routed_parasitics
report_slack after
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
