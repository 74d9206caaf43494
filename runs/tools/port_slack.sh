#!/bin/bash
# Report of the slack of the named ports (worst setup and hold path from each)
# in one mode and corner of a sign-off run, in a session of its own on that
# run's layout, parasitics, libraries and SDC. A report for the run records,
# not a check. usage: runs/tools/port_slack.sh build/signoff/NAME/timing/MODE/CORNER PORT...
set -euo pipefail
dir=$1; shift
ports="$*"
tmp=$(mktemp /tmp/port_sta.XXXX.tcl)
{ echo "namespace eval ::so {}"; grep -E '^set ::so::(tcl|here|odb|libs|spef|sdc|vars|root|helper) ' $dir/sta.tcl; } > $tmp
cat >> $tmp <<TCL
suppress_message STA 1212
foreach lib \$::so::libs { read_liberty \$lib }
read_db \$::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER \$::so::spef] 1]
read_spef \$::so::spef
sta::set_path_divider /
source \$::so::helper
set ::clock_tree_built 1
dict for {name value} \$::so::vars { set ::\$name \$value; set ::env(\$name) \$value }
cd \$::so::root
foreach file \$::so::sdc { source \$file }
foreach clock [all_clocks] { if {![\$clock is_virtual]} { set_propagated_clock \$clock } }
sta::set_analysis_type_cmd on_chip_variation
foreach port {$ports} {
  foreach side {max min} {
    set ends [find_timing_paths -from [get_ports \$port] -path_delay \$side -group_path_count 1 -endpoint_path_count 1]
    if {[llength \$ends] == 0} { puts "\$port \$side untimed"; continue }
    set p [lindex \$ends 0]
    puts [format "%s %s slack %.1f ps to %s" \$port \$side [expr {[\$p slack]*1e12}] [get_full_name [\$p pin]]]
  }
  report_checks -from [get_ports \$port] -path_delay min_max -format full_clock_expanded -digits 1
}
TCL
cd $dir && openroad -exit -no_init -no_splash -threads 1 $tmp
