# scan enable tree before placement
# scan_en reaches over 15,000 enable pins, and the buffering passes of
# timing-driven placement re-estimate the whole net whenever one of its cells
# changes (over 20 minutes without progress). Its tree is built here on the
# places of the first global placement, and held as it is until placement
# has moved it with the cells, since the stock step removes every buffer
# before it places.
source [file join [file dirname [info script]] scan_enable_tree.tcl]
# The nets are held, not the buffers: buffering stops on a net whose loads
# are held (RSZ-3006).
set block [ord::get_db_block]
[[$block findBTerm scan_en] getNet] setDoNotTouch 1
foreach net [$block getNets] {
  if {[string match scan_enable_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
