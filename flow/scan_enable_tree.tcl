# scan enable tree
# scan_en reaches the enable of every flip-flop and clock gate, over 15,000
# pins on one net, which placement's buffering stalls on (over ten minutes
# re-estimating it).
# The net gets its own tree of sg13g2_buf_4 by location here, eight loads a
# buffer, the cells' fanout limit. The tree is built in the database, since
# the resizer's insert_buffer stops on the parasitics that stitching left
# (EST-0104).
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set fanout 8
set column [expr {$fanout * $fanout}]

# the net behind the port and its buffer
set net [[$block findBTerm scan_en] getNet]
set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
if {[llength $loads] == 1} {
  foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
}
set root [$net getName]

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One level a pass, up to a single root buffer: loads in columns of 64 by x,
# each column cut into groups of eight by y, a buffer at each group's centre.
set level 0
set added 0
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [pin_location $iterm] [list $iterm]]
    }
  }
  if {[llength $loads] <= 1} break
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $column} {
    set strip [lsort -integer -index 1 [lrange $loads $first [expr {$first + $column - 1}]]]
    for {set index 0} {$index < [llength $strip]} {incr index $fanout} {
      set group [lrange $strip $index [expr {$index + $fanout - 1}]]
      set inst [odb::dbInst_create $block $buffer_master scan_enable_buffer_$added]
      set branch [odb::dbNet_create $block scan_enable_$added]
      set x 0
      set y 0
      foreach load $group {
        lassign $load load_x load_y iterm
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        $iterm disconnect
        $iterm connect $branch
      }
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $branch
      set x [expr {$x / [llength $group] - [$buffer_master getWidth] / 2}]
      set y [expr {$y / [llength $group] - [$buffer_master getHeight] / 2}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr added
    }
  }
  incr level
}
global_connect
utl::info FLW 1011 "scan enable tree: $added buffers in $level levels on $root"
