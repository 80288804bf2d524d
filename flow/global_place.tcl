# buffers from placement on the supply nets
global_connect

# chains stitched by location, now that cells have places
source [file join [file dirname [info script]] scan_stitch.tcl]
