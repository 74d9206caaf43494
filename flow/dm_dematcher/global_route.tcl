# Global route of the dematcher
# The dematcher's global route still overflows after its extra passes, in
# copy B's channel above the west memory and where copy A's read data
# enters its channel (903, 379 and 212 overflows after 5, 10 and 15 passes).
# The route goes on with that overflow and leaves the rest to the detailed
# router, whose markers sign-off then reports.
source $::env(PARTITION_SCRIPTS)/partition_grt.tcl

set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose"

# The kit has no antenna rules, and the flow's antenna repair, run on a
# route with overflow, leaves no routes for the parasitics that follow
# (EST-0005).
set ::env(SKIP_ANTENNA_REPAIR) 1

# clock nets without their non-default rule
# With overflow left, the global router takes the double spacing off one
# clock net and runs all its extra passes again, one net at a time (three
# rounds of 25 passes took 50 minutes). The tree's nets keep the usual
# spacing from the start instead.
set clock_rules 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr clock_rules
  }
}
puts "global route: $clock_rules nets without their non-default rule"

# The flow then calls global_route -start_incremental and -end_incremental
# around its power recovery, which is off, as is repair after global route.
# The second call stops on the overflow that the first one allowed
# (GRT-0116). Nothing changes between the two, so both are skipped in
# this stage.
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
