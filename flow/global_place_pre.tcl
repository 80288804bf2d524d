# scan enable tree before placement
# scan_en reaches over 15,000 enable pins, and the buffering passes of
# timing-driven placement re-estimate the whole net whenever one of its cells
# changes (over 20 minutes without progress). Its tree is built here on the
# places of the first global placement, and held as it is until placement
# has moved it with the cells, since the stock step removes every buffer
# before it places.
source [file join [file dirname [info script]] scan_enable_tree.tcl]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_enable_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
