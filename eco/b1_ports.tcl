# Amplitude port slack of one routed top under the B1 budgets

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PORTS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PORTS_SPEF)
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(PORTS_REPORT) w]
puts $report [format "%-6s %-4s %-5s %9s %9s  %s" bus side corner "worst_ps" "tns_ps" endpoint]
foreach {bus direction ports} {rx in rx_amp_* tx out tx_amp_*} {
  foreach {side corner} {max slow min slow max fast min fast} {
    if {$direction eq "in"} {
      set paths [find_timing_paths -from [get_ports $ports] -path_delay $side -corner $corner -group_path_count 1000 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to [get_ports $ports] -path_delay $side -corner $corner -group_path_count 1000 -endpoint_path_count 1]
    }
    set worst ""
    set total 0.0
    set endpoint ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [get_property $path endpoint]]
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    puts $report [format "%-6s %-4s %-5s %9.1f %9.1f  %s" $bus $side $corner $worst $total $endpoint]
  }
}
close $report
puts [exec cat $::env(PORTS_REPORT)]

report_checks -from [get_ports rx_amp_*] -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -to [get_ports tx_amp_*] -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
