# After the floorplan: scan flops in place of plain ones
source [file join [file dirname [info script]] scan_insert.tcl]
scan_swap
