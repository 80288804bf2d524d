source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the routed wires
# The extractor re-encodes the wires of every net that it measures and does
# not keep their shapes: in a session of its own on the routed block of the
# RTL frozen at 73cd815 it turned 6,593,325 wire shapes into 1,339,927. The
# first ECO runs extracted in this session, so the router then met wires
# that were no longer the routed ones, which is why their first iteration
# ended on 2,849,433 violations (runs/closure.rst). The database is written
# to a copy and measured in a session of its own (flow/eco_extract.tcl), and
# this session reads the parasitics only.
set eco_dir [file dirname [file normalize [info script]]]
proc read_routed_parasitics {tag} {
  set copy $::env(RESULTS_DIR)/5_eco_$tag.odb
  write_db $copy
  set ::env(ECO_EXTRACT_DB) $copy
  set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/5_eco_$tag
  exec openroad -exit -no_init -threads $::env(NUM_CORES) \
    [file join $::eco_dir eco_extract.tcl] >@ stdout 2>@ stderr
  file delete $copy
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_${tag}_$corner.spef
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

# Nets that the repairs change are estimated on their placement (with
# flow/rc.tcl), the others keep their extracted parasitics; without an
# estimate the repair gave new nets no wire at all (EST-0027). Estimates on
# the global routes stopped the repair on the routed block of flow e1169d2:
# the guides read back from the database did not reach every pin of a
# changed net (RSZ-0074).
source [file join $eco_dir rc.tcl]
estimate_parasitics -placement
read_routed_parasitics before
report_slack before

# cells and connections before the edits
proc cell_state {inst} {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}
set connections [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set connections [$net getName] [net_pins $net]
}

# repairs on the routed database
remove_fillers
global_route -start_incremental
source [file join [file dirname [info script]] clock_fanout.tcl]
split_clock_fanout 8 sg13g2_buf_8
# No repair_design here. The sign-off's electrical checks (slew,
# capacitance, fanout) pass on the route of flow e1169d2, and on that route
# the only edits of repair_design were buffers for the cells' fanout limit of
# 8 on the SRAM read-data registers, which the incremental global route then
# took through congested tiles: after extraction they drove 0.87 pF at up to
# 6.23 ns of slew and took setup to -3.673 ns (runs/closure.rst, "ECO run
# with the congestion marks cleared"). The stage repairs timing only.
# A round may bring edits of its own (flow/eco_round.tcl), made before the
# repair so that it times them, and a setup margin of its own.
if {[info exists ::eco_edits]} {
  source $::eco_edits
}
if {![info exists ::eco_setup_margin]} {
  set ::eco_setup_margin 0.03
}
utl::info FLW 989 "setup margin $::eco_setup_margin ns"

# Only new and resized cells are legalised. Without the lock, the run on the
# route of e1169d2 moved unchanged neighbours of 8 hold buffers and one
# resized cell (2,388 um in all, up to 42.7 um), and every net of a moved
# cell was routed again.
proc legalise_changed {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $::cells $name] || [dict get $::cells $name] ne [cell_state $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  utl::info FLW 979 "[llength $locked] unchanged cells locked for legalisation"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The legaliser puts a new cell on the nearest free sites. Lane 1 beside the
# endpoint left by the second round is filled to 96 to 97% within 40 um
# (fill cells aside), so a buffer that a run of the third round put there
# went 50.6 um away, and the repair's estimates of its nets, made where it
# had put it, were not renewed by the move: the slack read +0.160 ns after
# legalisation, -0.043 ns with those nets estimated where the cells stood,
# and -0.075 ns after routing (runs/closure.rst). A round may ask for
# ::eco_repair_passes passes of repair and legalisation; each legalisation
# is then followed by a new estimate of every net of a new, changed or moved
# cell, so that the next pass times the cells where they stand. Rounds that
# do not ask run one pass as before, without the new estimate.
set estimate_again [info exists ::eco_repair_passes]
if {!$estimate_again} {
  set ::eco_repair_passes 1
}
proc estimate_changed_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::cells $name] && [dict get $::cells $name] eq [cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] 1
    }
  }
  foreach name [dict keys $nets] {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      utl::error FLW 969 "no timing net for $name"
    }
    est::estimate_parasitic_net $net
  }
  sta::delays_invalid
  utl::info FLW 970 "[dict size $nets] nets of changed cells estimated again after legalisation"
}
for {set pass 1} {$pass <= $::eco_repair_passes} {incr pass} {
  repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 -max_passes 20
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
  legalise_changed
  if {$estimate_again} {
    report_slack "after pass $pass of"
    estimate_changed_nets
    report_slack "with the changed nets estimated again, after pass $pass of"
  }
}
check_placement -verbose

# Every net of a new, resized, turned or moved cell loses its wires, and so
# does every net whose pins changed (a buffer added or taken out, pins
# swapped), so that global and detailed routing take it again; the rest keep
# theirs. A cell resized in place keeps its place, so its master is compared
# as well.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set rewired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $connections $name] && [dict get $connections $name] eq [net_pins $net]} continue
  if {![dict exists $touched $name]} { incr rewired }
  dict set touched $name $net
}
utl::info FLW 987 "$rewired more nets with changed pins"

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

# Nets on SRAM pins and ports keep their wires unless an edit touches them.
# The first ECO runs routed all of them again, 3,211 pins, because the router
# had stopped on their off-grid jogs (DRT-1010); those runs extracted in the
# ECO session itself, which re-encodes the wires, and a detailed route of the
# untouched routed database reads them without that error. The global router
# of this session counts the wires that stay as blockages (a probe that
# routed two nets again reported 31 of 1,979,186 resources in use, which was
# first read as an empty grid; the route stage's grid had 4,188,681 before
# its routes, see flow/eco_guides.tcl), so it sends the nets that it routes
# again round the places where the wires fill its gcells. On the route of
# e1169d2 the 4,016 nets routed again that way grew by 23,906 um, two nets
# in lane 1 from 149 and 74 um to 803 and 928 um, and setup fell to -3.462 ns
# after extraction (runs/closure.rst). Fewer nets routed again keep their
# guides short.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 981 "[dict size $touched] nets rerouted"
global_route -end_incremental -allow_congestion
# A round may give the nets that it routes again guides over their pins' box
# in place of their global routes (flow/eco_guides.tcl).
if {[info exists ::eco_box_guide_span]} {
  if {![info exists ::eco_box_guide_margin]} {
    set ::eco_box_guide_margin 1
  }
  source [file join $eco_dir eco_guides.tcl]
  box_guides [dict values $touched]
}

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
source [file join $eco_dir detail_route.tcl]

# The global routing inside repair_antennas marks the guides of the nets
# that it routes again as congested when its grid, rebuilt in this session,
# overflows, and the router refuses marked guides (DRT-0352): on the route
# of e1169d2 the stage stopped there after 124 diodes. The incremental global
# route of this session ends with overflow even with the clock split as its
# only edit, and marks no guide itself. The marks are taken off, so that the
# router routes those nets as it routes all others and reports what it
# cannot resolve.
proc clear_guide_congestion {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    set marked {}
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} { lappend marked $guide }
    }
    foreach guide $marked {
      set layer [$guide getLayer]
      set via_layer [$guide getViaLayer]
      set box [$guide getBox]
      set jumper [$guide isJumper]
      set to_term [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      set copy [odb::dbGuide_create $net $layer $via_layer $box 0]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $to_term
      incr cleared
    }
  }
  utl::info FLW 988 "$cleared guides cleared of the congestion mark"
}

set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  clear_guide_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt {*}$arguments
  incr rounds
}

filler_placement $::env(FILL_CELLS)
global_connect
if {![design_is_routed]} {
  utl::error FLW 982 "nets left unrouted after the repair"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
read_routed_parasitics after
report_slack after
