# Clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# memories off the tree
source [file join [file dirname [info script]] macro_clock.tcl]
macro_clock_detach

# tree settings
# Repeaters every 60 um and clusters of at most 20 sinks within 30 um. With
# the stock settings the dematcher's register tree drove eleven leaf buffers
# 150 um apart from one net, and its far leaves came 200 ps late.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers 60 -sink_clustering_size 20 -sink_clustering_max_diameter 30]
