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
set_false_path -setup -from [get_ports scan_en]

# parasitics of the routed wires, the same in both corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_input.spef
}
puts "before the repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# every instance and the pins of every net, to find the wires that the
# repair leaves stale
set block [ord::get_db_block]
proc eco_snapshot { block } {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    set members {}
    foreach iterm [$net getITerms] {
      lappend members [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $members]
  }
  list $places $pins
}
lassign [eco_snapshot $block] places_before pins_before

# The dematcher's global-route script stands in for global_route and skips
# the incremental calls, which its own route stage does not need. Here every
# new or changed net needs its guides from them, or the router leaves it
# open, so the ECO calls the router under the script's own name.
set incremental_route global_route
if {[info commands ::partition_global_route] ne ""} {
  set incremental_route ::partition_global_route
}
$incremental_route -start_incremental

# clock nets first, since repair_design leaves them alone: drivers of clock
# nets whose sinks see a slow transition get the next drive strength. Clock
# gates may be upsized although repair may not add them.
source [file dirname [info script]]/clock_slew_repair.tcl
set clock_limit [expr {[info exists ::env(CLOCK_SLEW_REPAIR_PS)] ? $::env(CLOCK_SLEW_REPAIR_PS) : 62}]
clock_slew_repair $clock_limit [lsearch -all -inline -not $::env(DONT_USE_CELLS) ICG*]

repair_design_helper

# The first repair works from estimated wires, so a second pass keeps a
# margin.
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing_helper -setup
if {[catch {repair_timing_helper -hold} message]} {
  puts "hold repair stopped: $message"
}
global_connect
detailed_placement
check_placement -verbose

# nets whose pins changed or whose instances moved lose their wires, so the
# router draws them again
lassign [eco_snapshot $block] places_after pins_after
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne [dict get $places_after $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
dict for {name members} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $members} {
    dict set touched $name 1
  }
}
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: [dict size $touched] nets touched, $rewired wires taken up"

$incremental_route -end_incremental -allow_congestion
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set report [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "eco: $markers detailed-route markers left"
if {$markers > 0} {
  error "eco: the detailed route left $markers markers ($drc_report)"
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# slack after the repair, read from the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "after the repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
