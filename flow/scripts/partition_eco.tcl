# Timing repair on the routed database
# It always starts from the router's own result, so that a second run
# repeats the first.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]

# parasitics of the routed wires, the same in both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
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

remove_fillers
global_route -start_incremental
repair_timing_helper -setup
if {[catch {repair_timing_helper -hold} message]} {
  puts "hold repair stopped: $message"
}
global_connect
detailed_placement
check_placement -verbose

# nets whose pins changed or whose instances moved lose their wires, so the
# router draws them again. The global router has already taken up most of
# them once their instances moved.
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

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "after the repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
