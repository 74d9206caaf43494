# Flat setup and hold of one mode at one corner

source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] flat_constraints.tcl]
source [file join [file dirname [info script]] clock_edges.tcl]
set out $::env(TIMING_OUT)

# unclocked registers
# A register whose active edge no clock reaches drops out of the slack
# figures, as behind a clock gate that OpenSTA takes to pass no rising edge.
# The timer searches on demand, and a slack query starts the search.
sta::worst_slack_cmd max
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq "" || [sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  if {[dict size [arrivals $vertex $edge]] == 0} {
    lappend unclocked [get_full_name $pin]
  }
}
set report [open $out/unclocked.txt w]
puts $report [join $unclocked \n]
close $report

# slack figures
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

set figures [open $out/figures.txt w]
puts $figures "mode $::env(SIGNOFF_MODE)"
puts $figures "corner $::env(SIGNOFF_CORNER)"
foreach {check side} {setup max hold min} {
  puts $figures "${check}_wns_ps [ps [sta::worst_slack_cmd $side]]"
  puts $figures "${check}_tns_ps [ps [sta::total_negative_slack_cmd $side]]"
  puts $figures "${check}_failing [sta::endpoint_violation_count $side]"
}
puts $figures "unclocked [llength $unclocked]"

# scan and test controls
# Shift times them against their budget. Their own slack is written apart,
# since the functional paths that this mode also times can hide it, and a
# port with no timed path at all is written as untimed.
if {$::env(SIGNOFF_MODE) eq "shift"} {
  foreach port {scan_en test_mode} {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        puts $figures "port_${port}_${check}_ps untimed"
      } else {
        puts $figures "port_${port}_${check}_ps [ps [[lindex $ends 0] slack]]"
      }
    }
  }
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin_name
  puts $figures "reference_$clock $pin_name"
}
close $figures

# worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/hold_paths.rpt
report_check_types -min_pulse_width -violators -digits 1 > $out/pulse_width.rpt
if {$::env(SIGNOFF_MODE) eq "shift"} {
  report_checks -from [get_ports {scan_en test_mode}] -path_delay min_max -group_path_count 4 \
    -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/test_port_paths.rpt
}
puts "flat timing of $::env(SIGNOFF_MODE) at $::env(SIGNOFF_CORNER) written to $out"
