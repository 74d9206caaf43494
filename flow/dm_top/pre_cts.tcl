# Clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# own trunk
source [file join [file dirname [info script]] clock_trunk.tcl]
