# Parasitics and slack of the database of a second or later round (ECO_OUT,
# 5_5_eco unless set), in a session of its own (see partition_eco_post.tcl)
set eco_out [expr {[info exists ::env(ECO_OUT)] && $::env(ECO_OUT) ne "" ? $::env(ECO_OUT) : "5_5_eco"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $eco_out.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
# scan_en's setup is timed by sign-off's shift mode against the shift
# budget, not here (partition_post_cts.tcl)
set_false_path -setup -from [get_ports scan_en]
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$eco_out.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "after the repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
