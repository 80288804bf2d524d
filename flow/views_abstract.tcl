read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set views $::env(VIEWS_DIR)

write_abstract_lef -bloat_occupied_layers $views/ordesa_mce.lef

# TopMetal1 as drawn
# The bloated abstract closes all of TopMetal1, although it holds only the
# supply straps, so the chip could not route between them. The layer's
# obstruction is replaced by its drawn shapes that are not already pins.
set dbu [$block getDbUnitsPerMicron]
set pin_boxes {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
      dict set pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
  }
}
set drawn {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $pin_boxes $rect]} continue
      lappend drawn [format "     RECT  %s ;" [join [lmap value $rect {expr {$value / double($dbu)}}]]]
    }
  }
}
set file [open $views/ordesa_mce.lef]
set lef [read $file]
close $file
set obstruction "    LAYER TopMetal1 ;\n"
if {[llength $drawn]} {
  append obstruction [join $drawn "\n"] "\n"
}
if {![regsub {    LAYER TopMetal1 ;\n(     RECT[^\n]*\n)+} $lef [string map {\\ \\\\ & \\&} $obstruction] lef]} {
  utl::error FLW 931 "the abstract has no TopMetal1 obstruction to replace"
}
regsub {    LAYER TopMetal1 ;\n(  END\n)} $lef {\1} lef
set file [open $views/ordesa_mce.lef w]
puts -nonewline $file $lef
close $file
utl::info FLW 932 "[llength $drawn] TopMetal1 shapes besides the supply pins"

# netlist without fill, taps and decap, whose masters have only supply pins
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      set term
    }]
    if {![llength $signals] && ![$master isBlock]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/ordesa_mce.v

# netlist with supply pins, without the fill, which holds no device
set spacers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend spacers [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $spacers $views/ordesa_mce_powered.v

# Pin order for each neighbour, west to east along its edge, found from the
# pins that touch the die's north or south edge.
set die [$block getDieArea]
foreach {edge neighbour} {north head_receiver south servo_link_framer} {
  set pins {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [$term getBBox]
    set on_edge [expr {$edge eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
    if {!$on_edge} continue
    set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [$term getName] [string tolower [$term getIoType]] $layer]
  }
  set order [open $views/ordesa_mce_${edge}_$neighbour.pins w]
  puts $order "order\tport\tdirection\tlayer\tx_um\ty_um"
  set index 0
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x y name direction layer
    incr index
    puts $order [format "%d\t%s\t%s\t%s\t%.3f\t%.3f" $index $name $direction $layer \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  close $order
  utl::info FLW 930 "[llength $pins] pins on the $edge edge, toward the $neighbour"
}
