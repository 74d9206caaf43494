# Port net names on a routed partition
# port_repeaters now keeps each port's name on the net that reaches the
# port. This applies the same renaming to a router's database whose
# repeaters were put in before that, and leaves any other unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file dirname [info script]]/port_repeaters.tcl
port_net_names
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
