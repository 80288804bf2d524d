read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set views $::env(VIEWS_DIR)

# Repair and hold fixing put buffers and delay cells into the chains after
# stitching, so each link is followed through them to the next scan input.
proc repeater {inst} {
  expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ||
        [string match sg13g2_dlygate* [[$inst getMaster] getName]]}
}

proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads [list flop $inst]
    } elseif {[repeater $inst]} {
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[chain_loads [$output getNet]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  return $loads
}

# clock port of a flop, back through the tree's buffers and the clock gates
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  switch -glob [[$inst getMaster] getName] {
    sg13g2_slgcp_* { return [clock_port [[$inst findITerm CLK] getNet]] }
    sg13g2_buf_* -
    sg13g2_inv_* { return [clock_port [[$inst findITerm A] getNet]] }
  }
  return ""
}

# chains from each scan input port to its scan output
set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  $bterm getName
}]]
set summary [open $views/ordesa_mce_scan_chains.tsv w]
puts $summary "chain\tscan_in\tscan_out\tclock\tlength"
set order [open $views/ordesa_mce_scan_order.tsv w]
puts $order "chain\tposition\tinstance\tclock"
set flops 0
set instances [llength [$block getInsts]]
foreach name $scan_inputs {
  regexp {\[(\d+)\]} $name -> chain
  set net [[$block findBTerm $name] getNet]
  set members {}
  set clocks {}
  set end ""
  while {$end eq ""} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      utl::error FLW 950 "chain $chain after [llength $members] flops reaches [llength $loads] scan inputs or ports, not one"
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[llength $members] > $instances} {
      utl::error FLW 951 "chain $chain does not end"
    }
    set clock [clock_port [[$item findITerm CLK] getNet]]
    puts $order "$chain\t[llength $members]\t[string map {\\ {}} [$item getName]]\t$clock"
    lappend members $item
    dict incr clocks $clock
    set net [[$item findITerm Q] getNet]
  }
  if {[dict size $clocks] != 1} {
    utl::error FLW 952 "chain $chain is clocked from [dict keys $clocks]"
  }
  puts $summary "$chain\t$name\t$end\t[dict keys $clocks]\t[llength $members]"
  utl::info FLW 953 "chain $chain from $name to $end on [dict keys $clocks]: [llength $members] flops"
  incr flops [llength $members]
}
close $summary
close $order
utl::info FLW 954 "[llength $scan_inputs] chains, $flops flops"
