# Clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# memories off the tree
source [file join [file dirname [info script]] macro_clock.tcl]
macro_clock_detach
