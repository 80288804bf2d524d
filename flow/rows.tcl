# No rows left in the 10 um gaps between SRAMs. Rails there would have no
# strap to join.
cut_rows -row_min_width 20
