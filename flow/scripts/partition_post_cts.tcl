# memories onto the register tree, where they were taken off
if {[info procs macro_clock_attach] ne ""} {
  macro_clock_attach
}

# Timing repair against the built tree
# Port budgets count from the mean clock arrival at the registers, which only
# exists once the tree is built, so the constraints are read again first.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
