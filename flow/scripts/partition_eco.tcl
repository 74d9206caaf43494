# Timing repair on the routed database
# It always starts from the router's own result before fill, so that a
# second run repeats the first. Parasitics come from a session of their own
# (partition_extract.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# The flow's stages set the cells that repair may not use themselves, and
# this session must too, or repair picks the weak xp buffers.
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
# scan_en's setup is timed by sign-off's shift mode against the shift
# budget, not here (partition_post_cts.tcl)
set_false_path -setup -from [get_ports scan_en]

# parasitics of the routed wires, the same in both corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_input.spef
}
puts "before the repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

source [file dirname [info script]]/eco_round.tcl

# Round 1, on the router's wires: clock nets first, since repair_design
# leaves them alone: drivers of clock nets whose sinks see a slow transition
# get the next drive strength. Clock gates may be upsized although repair
# may not add them. Long port nets get repeaters (port_repeaters.tcl).
# In the local route mode its touched nets take the global router's
# corridors, clear of the memories on M1 to M4, and every net's guides are
# cut to the router's tile before the detailed route (eco_round.tcl): a box
# over each touched net's pins left the router on one thread in the maze
# search of a single net from pass 4 on, 389 markers after 2 h 55 min in
# the twelfth pass, where the corridors routed the second round clean in
# the eleventh (runs/dm_dematcher/eco.rst).
source [file dirname [info script]]/clock_slew_repair.tcl
source [file dirname [info script]]/port_repeaters.tcl
eco_round 1 {
  set clock_limit [expr {[info exists ::env(CLOCK_SLEW_REPAIR_PS)] ? $::env(CLOCK_SLEW_REPAIR_PS) : 62}]
  clock_slew_port_splits
  clock_slew_repair $clock_limit [lsearch -all -inline -not $::env(DONT_USE_CELLS) ICG*]
  port_repeaters 80 BUFx12f_ASAP7_75t_L

  repair_design_helper

  # The first repair works from estimated wires, so a second pass keeps a
  # margin.
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  repair_timing_helper -setup
  if {[catch {repair_timing_helper -hold} message]} {
    puts "hold repair stopped: $message"
  }
} 1

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# slack after the repair, read from the new wires
eco_extract $::env(RESULTS_DIR)/5_4_eco.spef
puts "after the repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
