# buffers from placement on the supply nets
global_connect

# unit regions released
# They have placed the units. Buffers that repair, the clock tree and the ECO
# stage insert inside a region would join no group, and legalisation would
# move them out of it, away from what they drive.
foreach region [[ord::get_db_block] getRegions] {
  set count 0
  foreach group [$region getGroups] {
    incr count [llength [$group getInsts]]
    odb::dbGroup_destroy $group
  }
  utl::info FLW 1003 "region [$region getName] released with $count cells"
  odb::dbRegion_destroy $region
}

# SRAM keep-outs back, as flow/regions.tcl held them aside
set keepouts [open $::env(RESULTS_DIR)/2_keepouts.txt]
while {[gets $keepouts line] >= 0} {
  odb::dbBlockage_create [ord::get_db_block] {*}$line
}
close $keepouts

# bank output registers beside their SRAM's data outputs
# Global placement pulls each output register and its enable mux toward the
# lanes, up to 900 um from the pin, and the wire then loads the SRAM output
# past the 64 fF that its Liberty allows. Both are moved beside the pin, past
# the halo, in four rows, and detailed placement makes room. Bank fences would
# hold them there but make global placement diverge (flow/fences.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(40.0 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# cells from a net to the flip-flops that it feeds, through buffers and muxes
proc register_path {net depth} {
  set cells {}
  foreach load [$net getITerms] {
    set cell [$load getInst]
    if {![$load isInputSignal] || [[$cell getMaster] isBlock]} continue
    if {[$cell findITerm CLK] ne "NULL"} {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend cells $cell
      }
      continue
    }
    if {$depth == 0} continue
    foreach pin [$cell getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set behind [register_path [$pin getNet] [expr {$depth - 1}]]
        if {[llength $behind]} {
          lappend cells $cell {*}$behind
        }
      }
    }
  }
  return $cells
}

set moved 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set box [$sram getBBox]
  set north [expr {[$sram getOrient] eq "R0"}]
  set outputs {}
  foreach iterm [$sram getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set pin [$iterm getBBox]
      lappend outputs [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $iterm]
    }
  }
  set index 0
  foreach output [lsort -integer -index 0 $outputs] {
    lassign $output x iterm
    set cells [register_path [$iterm getNet] 3]
    set row [expr {2 * ($index % 2)}]
    foreach cell $cells {
      set width [[$cell getMaster] getWidth]
      set left [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
      set y [expr {$north ? [$box yMin] - $halo - ($row + 1) * $row_height : [$box yMax] + $halo + $row * $row_height}]
      $cell setLocation $left $y
      incr row
      incr moved
    }
    incr index
  }
}
utl::info FLW 970 "$moved cells moved beside the SRAM data outputs"

# chains stitched by location, now that cells have places
source [file join [file dirname [info script]] scan_stitch.tcl]

# scan enable tree free for repair, as flow/global_place_pre.tcl built it
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 0
foreach net [[ord::get_db_block] getNets] {
  if {[string match scan_enable_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
