# Second and later rounds of the repair on the routed database
# The first round (partition_eco.tcl) reads wire load models for every net
# that it creates (EST-0027), so its clock nets, hold buffers and repeaters
# can leave setup or hold short once they have wires: the lane read hold
# -2.5 ps at FF on two memory write-data pins after it, and its clock slew
# repair judges a split net on the wire of the whole net. This round reads
# the extracted wires of the first round's database. Where a slack is
# negative or a clock net is over the slew limit, it repairs again and
# routes the changed nets; otherwise the first round's database stands. The router runs in a session without extraction, since
# after extract_parasitics it reported about 410,000 markers on the
# untouched lane (partition_extract.tcl); the new database is extracted in
# a session of its own (partition_eco_extract.tcl).
# A later round (ECO_ROUND 3 on, from ECO_IN to ECO_OUT) does the same on
# the extracted wires of the round before it: every round judges the nets
# that it makes or resizes on estimated wires, and the dematcher's second
# round left a setup miss and a clock slew miss on such nets
# (runs/dm_dematcher/eco.rst, eleventh pass).
set round [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne "" ? $::env(ECO_ROUND) : 2}]
set eco_in [expr {[info exists ::env(ECO_IN)] && $::env(ECO_IN) ne "" ? $::env(ECO_IN) : "5_4_eco"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] && $::env(ECO_OUT) ne "" ? $::env(ECO_OUT) : "5_5_eco"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $eco_in.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
# scan_en's setup is timed by sign-off's shift mode against the shift
# budget, not here (partition_post_cts.tcl)
set_false_path -setup -from [get_ports scan_en]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$eco_in.spef
}
source [file dirname [info script]]/eco_round.tcl

# clock nets over the slew limit on the extracted wires, where the first
# round judged a split net on the wire of the whole net
source [file dirname [info script]]/clock_slew_repair.tcl
set clock_limit [expr {[info exists ::env(CLOCK_SLEW_REPAIR_PS)] ? $::env(CLOCK_SLEW_REPAIR_PS) : 62}]
set clock_cells [lsearch -all -inline -not $::env(DONT_USE_CELLS) ICG*]
set clock_nets [clock_slew_repair $clock_limit $clock_cells 1 1]

# clock groups and memory clock pins outside the partition's window on the
# extracted wires (clock_level.tcl)
source [file dirname [info script]]/clock_level.tcl
set level_edits [clock_level_routed 1]

# In the local route mode, every net drawn over a memory
# (eco_memory_crossings in eco_round.tcl) is routed again inside guides
# clear of the memories: the router's database of the thirteenth pass has
# one, u_table/net6741 on M4 over a register file.
set crossings {}
if {[eco_route_mode] eq "local"} {
  set crossings [eco_memory_crossings]
}

lassign [eco_slack] setup hold
set slew_pins [sta::max_slew_violation_count]
set cap_pins [sta::max_capacitance_violation_count]
puts [format "after round %d: setup %.1f ps, hold %.1f ps, %d clock nets over the slew limit, %d pins over the slew limit, %d over the capacitance limit, %d clock groups or memory pins outside the window, %d nets over a memory" \
  [expr {$round - 1}] $setup $hold $clock_nets $slew_pins $cap_pins $level_edits [llength $crossings]]
report_tns -digits 1
if {$setup >= 0 && $hold >= 0 && $clock_nets == 0 && $slew_pins == 0 && $cap_pins == 0 && $level_edits == 0 && [llength $crossings] == 0} {
  puts "eco round $round: not needed"
  file copy -force $::env(RESULTS_DIR)/$eco_in.odb $::env(RESULTS_DIR)/$eco_out.odb
  exit
}
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -digits 1

remove_fillers
# The first round sizes the repeaters of the nets it makes on wire load
# models (EST-0027), so their wires can leave pins over the slew limit
# (26 at SS after the dematcher's local round, runs/dm_dematcher/eco.rst):
# this round repairs slew and capacitance on the extracted wires first.
# The clock groups are levelled before any other edit, so that the clock
# slew repair and the timing repair see the levelled tree.
eco_round $round {
  clock_level_routed
  clock_slew_repair $clock_limit $clock_cells
  repair_design_helper
  repair_timing_helper -setup
  if {[catch {repair_timing_helper -hold} message]} {
    puts "hold repair stopped: $message"
  }
} 1 $crossings
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/$eco_out.odb
