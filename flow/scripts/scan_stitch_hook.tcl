# After global placement: chains stitched by location
source [file join [file dirname [info script]] scan_insert.tcl]
scan_stitch
