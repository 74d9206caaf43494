# Global route of the dematcher
# The route is judged by its overflow, so it keeps what is left after 15
# extra passes and reports every fifth. Detailed routing starts only from a
# route without overflow.
source $::env(PARTITION_SCRIPTS)/partition_grt.tcl

set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose"

# The kit has no antenna rules, and the flow's antenna repair, run on a
# route with overflow, leaves no routes for the parasitics that follow
# (EST-0005).
set ::env(SKIP_ANTENNA_REPAIR) 1

# clock nets' non-default rule on the spine and upper levels only
# With overflow left, the global router takes the double spacing off one
# clock net and runs all its extra passes again, one net at a time (three
# rounds of 25 passes took 50 minutes in the third pass). The nets that
# drive registers, gates or memories directly are short and many, and they
# keep the usual spacing from the start.
set leaf_nets 0
set rule_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && ([$master isBlock] || [string match SDFH* $name]
        || [string match DFF* $name] || [string match ICG* $name])} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    $net setNonDefaultRule NULL
    incr leaf_nets
  } else {
    incr rule_nets
  }
}
puts "global route: $rule_nets clock nets keep their non-default rule, $leaf_nets leaf nets without it"

# The flow calls global_route -start_incremental and -end_incremental
# around its power recovery, which is off, as is repair after global route.
# The second call stops on any overflow that the first one allowed
# (GRT-0116). Nothing changes between the two, so both are skipped.
if {[info commands ::partition_global_route] eq ""} {
  rename ::global_route ::partition_global_route
  proc ::global_route { args } {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      puts "global route: $args skipped, nothing changed since the route"
      return
    }
    ::partition_global_route {*}$args
  }
}

# Repair on global-route parasitics, ahead of the route that the detailed
# router follows
# The route of the fifth pass was left unrepaired until the routed database:
# its extracted wires read setup -360.4 ps (a slow transition behind an
# AND2x2 driving 38.6 fF) and hold -19.2 ps, and the first repair round on
# the routed database changed 3,100 nets, whose ECO route stalled at about
# 270 markers (runs/dm_dematcher/eco.rst). Here the clock slew, the long
# port nets, slew and capacitance, setup and hold are repaired on the wires
# of a first global route, and the flow's own global route then routes the
# repaired netlist from the start, so that the repair on the routed database
# has only what extraction adds to mend. This runs only inside the flow's
# global-route stage; the ECO sessions source this file for the router's
# settings alone.
if {[info level] >= 1 && [lindex [info level 1] 0] eq "global_route_helper"} {
  set route_repair_dir $::env(PARTITION_SCRIPTS)
  source $route_repair_dir/clock_slew_repair.tcl
  source $route_repair_dir/port_repeaters.tcl
  set_dont_use $::env(DONT_USE_CELLS)

  # long port nets, before the first route so that it routes their repeaters
  port_repeaters 80 BUFx12f_ASAP7_75t_L
  global_connect
  detailed_placement

  puts "route repair: first global route, for parasitics"
  ::partition_global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  puts "route repair: before"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1

  repair_design_helper
  repair_timing_helper -setup
  if {[catch {repair_timing_helper -hold} message]} {
    puts "route repair: hold repair stopped: $message"
  }
  puts "route repair: after the data repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1

  # Clock slew last, because its edits are made in the database, and the
  # repair commands stop on nets changed outside them (EST-0104). The
  # spine's cells and nets are dont_touch from the tree on. Its root read
  # 122 ps of slew at SS on this route, so the slew repair may resize or
  # split them, and they are held again after it.
  set held_insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held_insts [$inst getName]
    }
  }
  set held_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets [$net getName]
    }
  }
  set clock_limit [expr {[info exists ::env(CLOCK_SLEW_REPAIR_PS)] ? $::env(CLOCK_SLEW_REPAIR_PS) : 62}]
  clock_slew_repair $clock_limit [lsearch -all -inline -not $::env(DONT_USE_CELLS) ICG*]
  foreach name $held_insts {
    [[ord::get_db_block] findInst $name] setDoNotTouch 1
  }
  foreach name $held_nets {
    [[ord::get_db_block] findNet $name] setDoNotTouch 1
  }

  global_connect
  detailed_placement
  check_placement -verbose
  grt::clear_route_guides
}
