# No rows left in the 10 um gaps between SRAMs. Rails there would have no
# strap to join.
cut_rows -row_min_width 20

# unit regions on the rows that are left
source [file join [file dirname [info script]] regions.tcl]
