# Rounds of the repair on the routed database, shared by the first round
# (partition_eco.tcl) and the second (partition_eco_post.tcl)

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

# The dematcher's global-route script stands in for global_route and skips
# the incremental calls, which its own route stage does not need. Here every
# new or changed net needs its guides from them, or the router leaves it
# open, so the ECO calls the router under the script's own name.
set incremental_route global_route
if {[info commands ::partition_global_route] ne ""} {
  set incremental_route ::partition_global_route
}
# One round of the repair: the repair commands, then detailed placement,
# then the wires of every net whose pins changed or whose instances moved
# are taken up and drawn again by the global and detailed routers.
proc eco_round {round repair} {
  global block incremental_route
  lassign [eco_snapshot $block] places_before pins_before
  $incremental_route -start_incremental
  uplevel #0 $repair
  global_connect
  detailed_placement
  check_placement -verbose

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
  puts "eco round $round: [dict size $touched] nets touched, $rewired wires taken up"

  $incremental_route -end_incremental -allow_congestion
  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt
  detailed_route -output_drc $drc_report -verbose 1
  set report [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  puts "eco round $round: $markers detailed-route markers left"
  if {$markers > 0} {
    error "eco: the detailed route left $markers markers ($drc_report)"
  }
}

# parasitics of the routed wires, the same in both corners
proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc eco_slack {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

