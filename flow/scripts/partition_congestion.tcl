# Global route of a placed partition, for its congestion map

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(CONGESTION_STAGE)] ? $::env(CONGESTION_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# supply grid under trial
# A grid script given here replaces the database's own grid before the
# route, so that a change to the straps is judged without placing again.
if {[info exists ::env(CONGESTION_PDN_TCL)]} {
  pdngen -ripup
  source $::env(CONGESTION_PDN_TCL)
  pdngen
}

set out $::env(REPORT_DIR)
set block [ord::get_db_block]
set die [$block getDieArea]

global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose

# congestion per gcell
gui::dump_heatmap Routing $out/congestion_map.csv
set map [open $out/congestion_map.csv]
gets $map
set cells 0
set worst 0.0
set sum 0.0
set over 0
while {[gets $map line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  incr cells
  set sum [expr {$sum + $value}]
  set worst [expr {max($worst, $value)}]
  if {$value > 100.0} {
    incr over
  }
}
close $map
set summary [open $out/congestion.txt w]
puts $summary [format "%d gcells, congestion mean %.1f%%, worst %.1f%%, %d over capacity" \
  $cells [expr {$sum / max($cells, 1)}] $worst $over]
close $summary

# picture
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 800 $out/congestion.png
