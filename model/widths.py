# written by model/wordlength.py, do not edit by hand
RZ_DROP = 1
FRAC_BITS = 6
ROW_FRAC = 0
PART_DROP = 16

CORR_WIDTH = 16 + ROW_FRAC
PART_WIDTH = 33 + ROW_FRAC - PART_DROP
