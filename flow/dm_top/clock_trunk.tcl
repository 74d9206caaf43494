# Top clock trunk, built ahead of the tree builder
#
# clk enters at the southwest corner. The trunk climbs the west strip to the
# mid channel, runs east to the channel's middle and splits there into a
# small H: one branch for each pair of lanes, with a tap at each lane's
# clock pin, one tap for the dematcher, and the feed of the top's own
# register roots. Only the register roots and ring_clk are left to the tree
# builder. The trunk's nets are routed on M6 and M7 (MIN_CLK_ROUTING_LAYER).

set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set row_height 0.27

proc trunk_point {x y} {
  list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}

# A buffer at (x, y) um driving a new net; returns the output net
proc trunk_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  set y [expr {round($y / 0.27) * 0.27}]
  $inst setLocation {*}[trunk_point $x $y]
  $inst setPlacementStatus PLACED
  lappend ::trunk_buffers $name
  return $output_net
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ::trunk_buffers {}
set clock_net [[$block findBTerm clk] getNet]

# sinks on clk: partition clock pins and the top's registers
set partition_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm [concat $partition_pins $register_pins] {
  $iterm disconnect
}

# channel geometry from the placed partitions
set dematcher [$block findInst u_dematcher]
set channel_bottom [ord::dbu_to_microns [[$dematcher getBBox] yMax]]
set channel_top $channel_bottom
foreach inst [$block getInsts] {
  if {[string match u_lane_* [$inst getName]]} {
    set channel_top [ord::dbu_to_microns [[$inst getBBox] yMin]]
  }
}
set channel_y [expr {($channel_bottom + $channel_top) / 2}]
set west_x 5.0

# Lanes sorted by their clock pins' x, in pairs
set lane_pins {}
foreach iterm $partition_pins {
  if {[[$iterm getInst] getName] ne "u_dematcher"} {
    lappend lane_pins [list [lindex [pin_center $iterm] 0] $iterm]
  }
}
set lane_pins [lsort -real -index 0 $lane_pins]
set branch_xs {}
foreach {first second} $lane_pins {
  lappend branch_xs [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
}
set middle_x [expr {([lindex $branch_xs 0] + [lindex $branch_xs end]) / 2}]

# west strip and mid channel
# Repeaters split the path from the root to the centre into equal segments
# of at most 140 um. At the slow corner BUFx12f is as fast as BUFx16f and
# BUFx24 into the 20 to 30 fF of such a segment, and longer, fewer stages
# suit the M6 and M7 wires that the trunk is routed on.
set root_y 1.0
set climb [expr {$channel_y - $root_y}]
set length [expr {$climb + $middle_x - $west_x}]
set segments [expr {int(ceil($length / 140.0))}]
set net [trunk_buffer clk_trunk_root $trunk_master $clock_net 2.0 $root_y]
for {set segment 1} {$segment < $segments} {incr segment} {
  set distance [expr {$length * $segment / $segments}]
  if {$distance < $climb} {
    set net [trunk_buffer clk_trunk_$segment $trunk_master $net $west_x [expr {$root_y + $distance}]]
  } else {
    set net [trunk_buffer clk_trunk_$segment $trunk_master $net [expr {$west_x + $distance - $climb}] $channel_y]
  }
}
set feed_net $net

# centre and lane branches
# Two buffers side by side at the centre each drive one half of the H, so
# that neither carries both 105 um branch wires. Each pair of lanes then
# gets a branch buffer halfway between its clock pins, and each pin a tap
# buffer beside it. A branch driving the 17 fF lane pins over 52 um itself
# gave them over 100 ps of slew.
set branch 0
set center_nets {}
foreach {first second} $lane_pins {
  set side [lindex {west east} $branch]
  set offset [expr {$branch == 0 ? -1.0 : 1.0}]
  set center_net [trunk_buffer clk_trunk_center_$side $trunk_master $feed_net [expr {$middle_x + $offset}] $channel_y]
  lappend center_nets $center_net
  set branch_net [trunk_buffer clk_trunk_branch_$side $trunk_master $center_net [lindex $branch_xs $branch] $channel_y]
  foreach entry [list $first $second] {
    lassign $entry pin_x iterm
    set tap_net [trunk_buffer clk_tap_[[$iterm getInst] getName] $trunk_master $branch_net $pin_x [expr {$channel_top - 2 * $row_height}]]
    $iterm connect $tap_net
  }
  incr branch
}

# dematcher pin and register feed
# The dematcher's own tree is the longest of the block (384 to 403 ps from
# its pin at SS against the lanes' 194 ps), so its tap, just below the
# centre, hangs on the line ahead of the centre buffers, two stages nearer
# the root than the lanes' taps, whose pins are then delayed after the tree
# (post_cts.tcl). The tap stays, because the pin's 18 fF at the end of the
# 138 um line gave the pin a 374 ps transition and slowed the lanes by
# 100 ps in a trial without it. The register feed hangs on the east centre
# buffer.
set dematcher_pin [$dematcher findITerm clk]
lassign [pin_center $dematcher_pin] dematcher_x
set tap_net [trunk_buffer clk_tap_u_dematcher $trunk_master $feed_net $dematcher_x [expr {$channel_bottom + 2 * $row_height}]]
$dematcher_pin connect $tap_net
set register_feed [trunk_buffer clk_trunk_registers $trunk_master [lindex $center_nets 1] [expr {$middle_x + 3.0}] $channel_y]

# top registers
# The west strip, the west half and the east half of the die each get a
# register root at the centroid of their registers, fed from the channel's
# middle through repeaters every 65 um or so. The tree builder then works
# on three compact groups, which the step after the tree brings level
# (flow/dm_top/post_cts.tcl). REGISTER_DELAY_STAGES more buffers ahead of
# every root move all of them later together.
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set strip_edge [ord::dbu_to_microns [[$dematcher getBBox] xMin]]
set sides [dict create west {} middle {} east {}]
foreach iterm $register_pins {
  set x [lindex [pin_center $iterm] 0]
  if {$x < $strip_edge} {
    set side west
  } elseif {$x < $die_width / 2} {
    set side middle
  } else {
    set side east
  }
  dict lappend sides $side $iterm
}
set register_nets {}
dict for {side pins} $sides {
  if {[llength $pins] == 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [pin_center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set root_x [expr {$sum_x / [llength $pins]}]
  set root_y [expr {$sum_y / [llength $pins]}]
  set step [expr {$root_x < $middle_x ? -3.0 : 3.0}]

  set net $register_feed
  for {set stage 0} {$stage < $::env(REGISTER_DELAY_STAGES)} {incr stage} {
    set net [trunk_buffer clk_trunk_${side}_delay_$stage $trunk_master $net \
      [expr {$middle_x + ($stage + 2) * $step}] $channel_y]
  }
  set distance [expr {abs($root_x - $middle_x)}]
  set repeaters [expr {int($distance / 65.0)}]
  for {set repeater 1} {$repeater <= $repeaters} {incr repeater} {
    set x [expr {$middle_x + ($root_x - $middle_x) * $repeater / ($repeaters + 1)}]
    set net [trunk_buffer clk_trunk_${side}_repeater_$repeater $trunk_master $net $x $channel_y]
  }
  set register_net [trunk_buffer clk_register_root_$side $trunk_master $net $root_x $root_y]
  foreach iterm $pins {
    $iterm connect $register_net
  }
  lappend register_nets $register_net
  puts "clock trunk: [llength $pins] $side registers on [$register_net getName], root at ([format %.1f $root_x], [format %.1f $root_y]) um"
}
puts "clock trunk: [llength $::trunk_buffers] buffers, [llength $partition_pins] partition pins, [llength $register_pins] top registers"

# The trunk is fixed from here on. The tree builder works below the register
# root and on ring_clk, and nothing else is rebuffered. The trunk buffers
# keep the netlist source type, because the tree builder skips a net whose
# driver is a buffer of its own list marked as timing.
# Supplies first, since global_connect passes over dont_touch cells.
global_connect
foreach name $::trunk_buffers {
  set_dont_touch [get_cells $name]
  if {[lsearch -exact [lmap net $register_nets {$net getName}] ${name}_out] < 0} {
    set_dont_touch [get_nets ${name}_out]
  }
}
# trunk wires at double spacing
# The taps reach their partition pins within a few microns, and the
# register roots' nets become the tree builder's, so neither gets the rule.
create_ndr -name clock_trunk -spacing {*2} -width {*1}
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach name $::trunk_buffers {
  if {![string match clk_tap_* $name] && ![string match clk_register_root_* $name]} {
    [$block findNet ${name}_out] setNonDefaultRule $trunk_rule
  }
}

set ring_net [[$block findBTerm ring_clk] getNet]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -clk_nets [concat [lmap net $register_nets {$net getName}] [list [$ring_net getName]]]]
