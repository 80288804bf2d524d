# deep buffer trees
# The buffering of timing-driven global placement, run on a placement that
# was still spreading, strung the loads of some high-fanout registers on a
# chain of buffers: lane 3's lookup_set drove its 280 loads through 27
# sg13g2_buf_16 in series (3.2 ns) and missed by 0.52 ns after the tree.
# repair_design on the final placement builds such a net as a tree, so the
# buffers of every signal net deeper than max_depth are removed before it.
# Clock nets and the scan enable tree are left alone.
proc buffer_tree {net} {
  set buffers {}
  set depth 0
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach level_net $frontier {
      foreach iterm [$level_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    if {[llength $next]} {
      incr depth
    }
    set frontier $next
  }
  return [list $depth $buffers]
}

proc remove_deep_buffer_trees {max_depth} {
  set block [ord::get_db_block]
  set removed {}
  set trees 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan_en* [$net getName]]} continue
      lassign [buffer_tree $net] depth buffers
      if {$depth <= $max_depth} continue
      utl::info FLW 990 "[$inst getName]/[[$iterm getMTerm] getName]: $depth buffers deep, [llength $buffers] removed"
      lappend removed {*}$buffers
      incr trees
    }
  }
  if {[llength $removed]} {
    remove_buffers {*}[lmap inst $removed {$inst getName}]
  }
  utl::info FLW 991 "$trees buffer trees deeper than $max_depth levels, [llength $removed] buffers removed"
  return [llength $removed]
}
