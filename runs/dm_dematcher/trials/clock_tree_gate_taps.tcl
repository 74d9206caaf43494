# Dematcher clock spine, ahead of the tree builder
#
# The partition is 407 um long, and a tree from its clock pin alone took
# 457 ps. The pin in the middle of the north edge drives a binary line of
# buffers along the strip above the memories. The free flops of each eighth
# hang on a tap of their own, and the tree builder builds below those taps.
# The clock gates hang on taps placed among them, and each gate drives its
# flops through a buffer beside it and leaf buffers among the flops.
source $::env(PARTITION_SCRIPTS)/partition_pre_cts.tcl
source $::env(PARTITION_SCRIPTS)/partition_util.tcl

set block [ord::get_db_block]
set spine_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set gate_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
lassign [partition_core_edges] core_left core_bottom core_right core_top
set spine_y [expr {$core_top - 8.0}]
set sectors 8

# A buffer at (x, y) um driving a new net; returns the output net
proc spine_buffer { name master input_net x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  set y [expr {round($y / 0.27) * 0.27}]
  set x [expr {round($x / 0.054) * 0.054}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::spine_buffers $name
  return $output_net
}

proc iterm_center { iterm } {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pins_centroid { iterms } {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# A point moved above any memory that covers it
proc clear_of_macros { x y } {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {$x >= $x0 - 3.0 && $x <= $x1 + 3.0 && $y >= $y0 - 1.0 && $y <= $y1 + 1.0} {
      set y [expr {$y1 + 2.0}]
    }
  }
  return $y
}

# The register or unit that holds a gate, which is its path up to the first
# generate scope. The engines' gates all sit in the top scope.
proc gate_owner { name } {
  set owner {}
  foreach part [split $name /] {
    if {[string first {[} $part] >= 0} {
      break
    }
    lappend owner $part
  }
  return [join $owner /]
}

# Flop clock pins split at the median of their longer extent until each
# part holds at most 20 of them within 30 um of width plus height
proc flop_clusters { iterms } {
  set points {}
  foreach iterm $iterms {
    lassign [iterm_center $iterm] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= 20 && $width + $height <= 30.0} {
    return [list $iterms]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 2}]
  set second [lmap point [lrange $sorted $half end] {lindex $point 2}]
  return [concat [flop_clusters $first] [flop_clusters $second]]
}

set ::spine_buffers {}
set clock_net [[$block findBTerm clk] getNet]
set sector_width [expr {($core_right - $core_left) / $sectors}]

# free sinks by sector, gates apart
set sinks {}
for {set sector 0} {$sector < $sectors} {incr sector} {
  lappend sinks {}
}
set gates {}
foreach iterm [$clock_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates $iterm
    continue
  }
  lassign [iterm_center $iterm] x y
  set sector [expr {min($sectors - 1, max(0, int(($x - $core_left) / $sector_width)))}]
  lset sinks $sector [concat [lindex $sinks $sector] [list $iterm]]
}

# spine: root beside the pin, then two, four and eight buffers
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_net [spine_buffer clk_spine_root $root_master $clock_net $pin_x [expr {$core_top - 2.0}]]

# The root drives both 100 um legs to the first level itself. With a
# repeater half way, as before, the first level's output came 8 ps later
# (111 against 103 ps at SS ahead of the tree), because the repeater's own
# delay outweighs what it saves on the wire.
set level_nets [list $root_net]
foreach level {1 2} {
  set next {}
  set count [expr {1 << $level}]
  set width [expr {($core_right - $core_left) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$core_left + ($index + 0.5) * $width}]
    set parent [lindex $level_nets [expr {$index / 2}]]
    lappend next [spine_buffer clk_spine_${level}_$index $spine_master $parent $x $spine_y]
  }
  set level_nets $next
}

# free taps at the centre of their flops, fed from the level above
set tap_nets {}
for {set sector 0} {$sector < $sectors} {incr sector} {
  set members [lindex $sinks $sector]
  if {[llength $members] == 0} {
    continue
  }
  lassign [pins_centroid $members] tap_x tap_y
  set tap_y [clear_of_macros $tap_x $tap_y]
  set parent [lindex $level_nets [expr {$sector / 2}]]
  set tap_net [spine_buffer clk_spine_tap_$sector $spine_master $parent $tap_x $tap_y]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend tap_nets $tap_net
  puts "clock spine: tap $sector at ([format %.1f $tap_x], [format %.1f $tap_y]) um, [llength $members] sinks"
}

# gates by the size of their group
# Gates of up to 64 flops get their two levels below from this script, and
# only larger ones are left to the tree builder.
set shallow_gates {}
set deep_gates {}
foreach iterm $gates {
  set loads 0
  foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 64} {
    lappend deep_gates $iterm
  } else {
    lappend shallow_gates $iterm
  }
}

# gate taps
# The gates of one register, or the engines, share a tap at their centroid,
# fed from the level-2 buffer of their quarter, and a group that spreads
# more than 20 um along the strip is split there. In the second trial one
# tap served 40 gates over 80 um, and its wire alone took 60 ps.
set owners [dict create]
foreach iterm $shallow_gates {
  lassign [iterm_center $iterm] x y
  dict lappend owners [gate_owner [[$iterm getInst] getName]] [list $x $iterm]
}
set clusters {}
dict for {owner members} $owners {
  set cluster {}
  foreach member [lsort -real -index 0 $members] {
    lassign $member x iterm
    if {[llength $cluster] > 0 && ($x - $first_x > 20.0 || [llength $cluster] == 12)} {
      lappend clusters $cluster
      set cluster {}
    }
    if {[llength $cluster] == 0} {
      set first_x $x
    }
    lappend cluster $iterm
  }
  lappend clusters $cluster
}
set quarter_width [expr {($core_right - $core_left) / 4}]
set gate_taps 0
foreach cluster $clusters {
  lassign [pins_centroid $cluster] tap_x tap_y
  set quarter [expr {min(3, max(0, int(($tap_x - $core_left) / $quarter_width)))}]
  set tap_net [spine_buffer clk_spine_tap_gates_$gate_taps $gate_master [lindex $level_nets $quarter] $tap_x $tap_y]
  foreach iterm $cluster {
    $iterm disconnect
    $iterm connect $tap_net
  }
  puts "clock spine: gate tap $gate_taps at ([format %.1f $tap_x], [format %.1f $tap_y]) um, [llength $cluster] gates"
  incr gate_taps
}

# A gate with a tree of its own below it hangs on the root through a tap
# beside it. The drain's 700 flops took 121 ps below their gate in the
# committed tree, so from a level-2 tap they would arrive at about 350 ps,
# after every other group. From the root they come early, and the levelling
# after the tree delays them to the rest.
foreach iterm $deep_gates {
  lassign [iterm_center $iterm] tap_x tap_y
  set tap_net [spine_buffer clk_spine_tap_gates_$gate_taps $spine_master $root_net $tap_x $tap_y]
  $iterm disconnect
  $iterm connect $tap_net
  puts "clock spine: gate tap $gate_taps at ([format %.1f $tap_x], [format %.1f $tap_y]) um on the root, [[$iterm getInst] getName]"
  incr gate_taps
}
puts "clock spine: [llength $::spine_buffers] buffers, [llength $tap_nets] free taps, $gate_taps gate taps"

# two levels below each gate
# A buffer beside the gate takes its clock, because the gate drives 1 ps
# per um of wire, and leaf buffers at the centres of its flop clusters take
# it on to the flops. With that buffer alone driving the flops, as in the
# first run of this trial, 44 of the 117 gates saw clock slews of 63 to
# 165 ps at their flops, where the flops spread over up to 70 um.
set gated_nets {}
set gate_buffers 0
set leaf_buffers 0
foreach iterm $shallow_gates {
  set gclk [[$iterm getInst] findITerm GCLK]
  set net [$gclk getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  lassign [iterm_center $gclk] x y
  set buffer_net [spine_buffer clk_gate_buffer_$gate_buffers $gate_master $net $x $y]
  foreach cluster [flop_clusters $loads] {
    lassign [pins_centroid $cluster] leaf_x leaf_y
    set leaf_net [spine_buffer clk_gate_leaf_$leaf_buffers $leaf_master $buffer_net $leaf_x $leaf_y]
    foreach load $cluster {
      $load disconnect
      $load connect $leaf_net
    }
    incr leaf_buffers
  }
  incr gate_buffers
}
foreach iterm $deep_gates {
  set net [[[$iterm getInst] findITerm GCLK] getNet]
  # The tree builder looks its roots up by a plain name.
  $net rename [regsub -all {[][\\./]+} [$net getName] _]
  lappend gated_nets [$net getName]
}
puts "clock spine: $gate_buffers gates through a buffer and $leaf_buffers leaf buffers, [llength $gated_nets] gated clock nets left to the tree builder"

# The line is fixed from here on. Tap and gate nets stay open, because the
# levelling after the tree puts buffers in front of gates and memories join
# tap nets.
global_connect
foreach name $::spine_buffers {
  set_dont_touch [get_cells $name]
}
foreach name $::spine_buffers {
  if {![string match clk_spine_tap_* $name] && ![string match clk_gate_* $name]} {
    set_dont_touch [get_nets ${name}_out]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) \
  [list -clk_nets [concat [lmap net $tap_nets {$net getName}] $gated_nets]]]
