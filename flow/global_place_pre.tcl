# scan_en held out of placement's buffering
# Its net reaches over 15,000 enable pins, and the buffering passes of
# timing-driven placement re-estimate the whole net after every buffer they
# add (over 20 minutes without progress). flow/scan_enable_tree.tcl builds its
# tree after the chains are stitched.
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 1
utl::info FLW 1012 "[$scan_enable getName] held out of buffering with [llength [$scan_enable getITerms]] pins"
