# Top registers brought to a common clock target after the tree, then the
# common repair

# Each register root's group is measured at SS, and a buffer goes in front
# of the root of every group whose mean clock arrival lies more than 10 ps
# before CLOCK_TARGET_PS. The target is fixed, and never follows the
# partitions: sign-off holds the top's registers to 5% of the period around
# their mean, and the flat clock budget places the partitions' registers
# around the same target.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc register_group {net} {
  while {1} {
    if {[string match clk_register_root_*_out [$net getName]]} {
      return [$net getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc group_arrivals {} {
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set group [register_group [$clock_pin getNet]]
    if {$group eq ""} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    dict lappend sums $group $arrival
  }
  set means [dict create]
  dict for {group arrivals} $sums {
    dict set means $group [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

# leaf sinks far from their leaf buffer
# The tree builder's clustering left four u_registers flops at x = 35 um on
# a leaf whose buffer stands at x = 143 um (clknet_leaf_5 of the middle
# register group, sixth pass), and sign-off read 148.2 ps of clock slew at
# TT on them (at most 60). A register clock pin more than LEAF_REACH_UM
# (40 um unless set) from the buffer that drives it moves to the nearest
# leaf buffer of the same register group, whose arrival the tree has
# balanced with its own. Sinks behind a clock gate stay where they are.
proc leaf_register_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[[$iterm getMTerm] getName] eq "CLK" && ([string match SDFH* [$master getName]] || [string match DFF* [$master getName]])}
}
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set leaf_reach [ord::microns_to_dbu [expr {[info exists ::env(LEAF_REACH_UM)] ? $::env(LEAF_REACH_UM) : 40}]]
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [leaf_driver $net]
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[leaf_register_pin $iterm]} {
      incr registers
    }
  }
  set group [register_group $net]
  if {$registers > 0 && $group ne ""} {
    dict lappend leaves $group [list $driver $net]
  }
}
set moved_sinks 0
dict for {group members} $leaves {
  foreach member $members {
    lassign $member driver net
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![leaf_register_pin $iterm]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set reach [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$reach <= $leaf_reach} {
        continue
      }
      set best_net $net
      set best $reach
      foreach other $members {
        lassign $other other_driver other_net
        lassign [$other_driver getLocation] other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$distance < $best} {
          set best $distance
          set best_net $other_net
        }
      }
      if {$best_net ne $net} {
        $iterm disconnect
        $iterm connect $best_net
        incr moved_sinks
        puts [format "leaf sinks: [[$iterm getInst] getName] moved from [$net getName] (%.1f um) to [$best_net getName] (%.1f um)" \
          [ord::dbu_to_microns $reach] [ord::dbu_to_microns $best]]
      }
    }
  }
}
puts "leaf sinks: $moved_sinks register clock pins moved to a nearer leaf"
estimate_parasitics -placement

# trunk insertion to each partition pin, with the partition's own
# insertion (PARTITION_INSERTION_PS, MASTER=PS pairs) for the report
set insertion [dict create]
foreach pair $::env(PARTITION_INSERTION_PS) {
  lassign [split $pair =] master value
  if {[string is double -strict $value]} {
    dict set insertion $master $value
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    if {[dict exists $insertion $master]} {
      set inside [dict get $insertion $master]
      puts "register balance: [$inst getName] clock pin at [format %.1f $arrival] ps, its registers at about [format %.1f [expr {$arrival + $inside}]] ps"
    } else {
      puts "register balance: [$inst getName] clock pin at [format %.1f $arrival] ps"
    }
  }
}

set target $::env(CLOCK_TARGET_PS)
for {set round 0} {$round < 40} {incr round} {
  set means [group_arrivals]
  set added 0
  dict for {group mean} $means {
    if {$mean < $target - 10.0} {
      set root [$block findInst [string range $group 0 end-4]]
      set input [[$root findITerm A] getNet]
      set name ${group}_delay_$round
      set delay [odb::dbInst_create $block $buffer_master $name]
      set delay_net [odb::dbNet_create $block ${name}_out]
      $delay_net setSigType CLOCK
      unset_dont_touch [get_cells [$root getName]]
      unset_dont_touch [get_nets [$input getName]]
      [$root findITerm A] disconnect
      [$delay findITerm A] connect $input
      [$delay findITerm Y] connect $delay_net
      [$root findITerm A] connect $delay_net
      global_connect
      set_dont_touch [get_cells [list [$root getName] $name]]
      set_dont_touch [get_nets [list [$input getName] [$delay_net getName]]]
      $delay setLocation {*}[$root getLocation]
      $delay setPlacementStatus PLACED
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
dict for {group mean} [group_arrivals] {
  puts "register balance: $group mean [format %.1f $mean] ps after $round rounds, target $target ps"
  if {$mean > $target + 10.0} {
    puts "register balance: $group lies [format %.1f [expr {$mean - $target}]] ps after the target, which only a faster trunk can mend"
  }
}
# partition pins
# Each partition's registers should land on the same target, so a pin whose
# arrival plus the partition's own insertion lies more than 10 ps before
# the target gets delay buffers between its tap and the pin, one a round.
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
for {set round 0} {$round < 12} {incr round} {
  set added 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || ![dict exists $insertion $master]} {
      continue
    }
    set pin_name [$inst getName]/clk
    set registers [expr {[get_property [get_pins $pin_name] arrival_max_rise] + [dict get $insertion $master]}]
    if {$registers >= $target - 10.0} {
      continue
    }
    set clock_pin [$inst findITerm clk]
    set input [$clock_pin getNet]
    set name clk_delay_[$inst getName]_$round
    set delay [odb::dbInst_create $block $delay_master $name]
    set delay_net [odb::dbNet_create $block ${name}_out]
    $delay_net setSigType CLOCK
    unset_dont_touch [get_nets [$input getName]]
    $clock_pin disconnect
    [$delay findITerm A] connect $input
    [$delay findITerm Y] connect $delay_net
    $clock_pin connect $delay_net
    global_connect
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets [list [$input getName] [$delay_net getName]]]
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        $delay setLocation [expr {$driver_x + [ord::microns_to_dbu 1.5]}] $driver_y
      }
    }
    $delay setPlacementStatus PLACED
    incr added
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [dict exists $insertion $master]} {
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set registers [expr {$arrival + [dict get $insertion $master]}]
    puts "partition balance: [$inst getName] clock pin at [format %.1f $arrival] ps, its registers at about [format %.1f $registers] ps, target $target ps"
    if {$registers > $target + 10.0} {
      puts "partition balance: [$inst getName] lies [format %.1f [expr {$registers - $target}]] ps after the target"
    }
  }
}

global_connect
detailed_placement

# scan output buffers
# The restitch below moves each chain's end buffer to the chain's new last
# flop, but the buffers that placement put between it and its port stay
# where the old chain ended. In a trial with the unpacker held to the west
# strip, chain 2's output then ran from the southwest corner to x = 395 um
# and back (setup -243.8 ps at scan_out[2] after the tree).
# Those buffers are taken out here, up to the port's own output buffer,
# and the repair below buffers the new, short net again where it needs to.
proc scan_output_unbuffer {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match scan_out_buffer_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    while {[llength [$net getBTerms]] == 0} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        error "scan: [$net getName] after [$inst getName] has [llength $loads] loads"
      }
      set next [[lindex $loads 0] getInst]
      if {[string match output* [$next getName]] || ![string match BUF* [[$next getMaster] getName]]} {
        break
      }
      set out [[$next findITerm Y] getNet]
      odb::dbInst_destroy $next
      [$inst findITerm Y] disconnect
      odb::dbNet_destroy $net
      [$inst findITerm Y] connect $out
      set net $out
      incr removed
    }
  }
  puts "scan: $removed buffers between the chain ends and their ports removed"
}
scan_output_unbuffer

# common repair
source $::env(PARTITION_SCRIPTS)/partition_post_cts.tcl
