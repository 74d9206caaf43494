# Timing repair against the built tree
# Port budgets count from the mean clock arrival at the registers, which only
# exists once the tree is built, so the constraints are read again first.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]

# The flow leaves scan_en free so that shift paths get hold repair. Its
# setup budget is not this SDC's half period of the functional clock but
# the shift mode's: sign-off's shift SDC leaves scan_en free and gives it
# 40% of the 10-ns shift period outside, like every other port, and its
# functional mode holds it at 0. So setup repair here leaves it alone.
set_false_path -setup -from [get_ports scan_en]

# chains along the tree's leaves
source [file join $::env(PARTITION_SCRIPTS) scan_insert.tcl]
scan_restitch

# memories back onto the tree, then the clock groups level and the memories
# follow the registers into their window, all of which need the timing above
estimate_parasitics -placement
if {[info procs macro_clock_attach] ne ""} {
  macro_clock_attach
  estimate_parasitics -placement
  source [file join $::env(PARTITION_SCRIPTS) clock_balance.tcl]
  clock_balance_groups
  macro_clock_level
}

repair_timing_helper -setup

# With the memories on a leaf beside their clock pins, hold repair mostly
# covers their 50 ps input hold time. A repair that runs out of buffers
# leaves the rest to the repair on the routed database.
if {[catch {repair_timing_helper -hold} message]} {
  puts "post-CTS hold repair stopped: $message"
}

# supplies of every buffer added above
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
