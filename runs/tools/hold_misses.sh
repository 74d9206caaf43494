#!/bin/bash
# Report of every hold miss (endpoint, startpoint, slack) in one mode and
# corner of a sign-off run, in a session of its own on that run's layout,
# parasitics, libraries and SDC. A report for the run records, not a check.
# usage: runs/tools/hold_misses.sh build/signoff/NAME/timing/MODE/CORNER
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
set ends [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0]
foreach p \$ends { puts [format "hold %.1f ps from %s to %s" [expr {[\$p slack]*1e12}] [get_full_name [sta::get_property \$p startpoint]] [get_full_name [\$p pin]]] }
TCL
cd $dir && openroad -exit -no_init -no_splash -threads 1 $tmp
