set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]

# ports in bit order, by pattern
proc ports_matching {pattern} {
  set names [lmap term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {![string match $pattern $name]} continue
    set name
  }]
  lsort -command {apply {{a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    expr {[scan $bit_a %d] - [scan $bit_b %d]}
  }}} $names
}

# Pins of one edge, spread evenly over a span, on the layer's tracks.
# The pitch is a whole number of tracks, 1.5 um at least.
proc place_edge {names layer edge from to track die_height} {
  set count [llength $names]
  set pitch [expr {floor(($to - $from) / $count / $track) * $track}]
  if {$pitch < 1.5} {
    utl::error FLW 920 "$count pins in [expr {$to - $from}] um on the $edge edge need a pitch under 1.5 um"
  }
  set start [expr {ceil((($from + $to) / 2.0 - $pitch * ($count - 1) / 2.0) / $track) * $track}]
  set position $start
  foreach name $names {
    switch $edge {
      north { place_pin -pin_name $name -layer $layer -location [list $position [expr {$die_height - 0.5}]] -pin_size {0.2 1.0} }
      south { place_pin -pin_name $name -layer $layer -location [list $position 0.5] -pin_size {0.2 1.0} }
      west { place_pin -pin_name $name -layer $layer -location [list 0.5 $position] -pin_size {1.0 0.2} }
    }
    set position [expr {$position + $pitch}]
  }
  utl::info FLW 921 [format "%d pins on the %s edge, %.2f um pitch, %.2f to %.2f um" \
    $count $edge $pitch $start [expr {$position - $pitch}]]
}

# The windows are what four SRAMs and two 10 um gaps leave of the core width,
# as flow/macros.tcl places them. Pins keep 20 um from the SRAMs and from the
# middle of the die, since pose in belongs to the west half and pose out to
# the east half.
set sram_width [expr {[[[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist] getWidth] / double($dbu)}]
set window [expr {$core_width - 4 * $sram_width - 2 * 10.0}]
set north_window [expr {$core_left + $sram_width}]
set south_window [expr {$core_left + 3 * $sram_width + 2 * 10.0}]

# pose input, north window
# The handshake pins stand at the east end, beside the scheduler in the
# middle of the core, since admission is combinational from pose_in_valid to
# the ready register.
set pose_in [concat [ports_matching pose_in_tag*] [ports_matching pose_in_data*] \
  [ports_matching pose_in_valid] [ports_matching pose_in_ready]]
set half_width [expr {$die_width / 2.0}]
place_edge $pose_in Metal4 north [expr {$north_window + 20}] [expr {min($north_window + $window, $half_width) - 20}] 0.48 $die_height

# pose output, south window
set pose_out [concat [ports_matching pose_out_valid] [ports_matching pose_out_tag*] [ports_matching pose_out_data*]]
place_edge $pose_out Metal4 south [expr {max($south_window, $half_width) + 20}] [expr {$south_window + $window - 20}] 0.48 $die_height

# Ring, clocks, resets and scan on the west edge, clocks in the middle,
# between the SRAM rows.
set west [concat [ports_matching ring_in*] [ports_matching scan_in*] [ports_matching ring_rst_n] \
  [ports_matching ring_clk] [ports_matching clk] [ports_matching rst_n] [ports_matching scan_en] \
  [ports_matching test_mode] [ports_matching scan_out*] [ports_matching ring_out*]]
set middle [expr {$die_height / 2.0}]
place_edge $west Metal3 west [expr {$middle - 150}] [expr {$middle + 150}] 0.42 $die_height

set placed [llength [concat $pose_in $pose_out $west]]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 922 "$placed of [llength [$block getBTerms]] ports have a place"
}
