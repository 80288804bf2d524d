# The flow at global placement fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set block [ord::get_db_block]
set failures {}

# constraints
if {![check_setup -unconstrained_endpoints]} {
  lappend failures "unconstrained endpoints"
}
set unmatched [exec sh -c "grep -h 'WARNING STA.* not found' $::env(LOG_DIR)/*.log || true"]
if {$unmatched ne ""} {
  puts $unmatched
  lappend failures "constraints that match nothing"
}

# macros inside the core, on the manufacturing grid, fixed and apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "$name off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# every supply pin on its net, and the nets on the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  }
}

# path groups
foreach group {xbar reduce broadcast} {
  if {![sta::is_path_group_name $group]} {
    utl::warn FLW 944 "$group: no such group"
    continue
  }
  set path [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1]
  if {[llength $path]} {
    utl::info FLW 940 [format "%s worst slack %.3f ns" $group [get_property $path slack]]
  } else {
    utl::warn FLW 945 "$group: no path"
  }
}

foreach failure $failures {
  utl::warn FLW 941 $failure
}
if {[llength $failures]} {
  utl::error FLW 942 "[llength $failures] faults at global placement"
}
utl::info FLW 943 "global placement passes its checks"
