# Clock groups brought level after the tree
#
# The tree builder balances the branches behind clock gates against the free
# ones only coarsely, and in the lane one engine gate's flops came 80 ps
# after the rest, which cost thousands of hold buffers. Every flop belongs to
# the gate that clocks it, or, when free, to its leaf buffer. While a
# group's mean arrival at SS lies more than 10 ps before the latest group's,
# a buffer goes in front of its gate, or behind its leaf buffer for its free
# flops alone, so that no group moves another.

proc clock_group_head {net} {
  set leaf_driver ""
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $leaf_driver
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return $leaf_driver
    }
    if {$leaf_driver eq ""} {
      set leaf_driver $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc clock_group_means {} {
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFF* $master]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      continue
    }
    set head [clock_group_head $clock_net]
    if {$head eq ""} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      dict lappend arrivals [$head getName] $arrival
    }
  }
  set means [dict create]
  dict for {head values} $arrivals {
    dict set means $head [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

proc clock_balance_groups {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set inserted 0
  # The target stays the latest mean before any buffer, because a gate
  # behind another gate moves with it.
  set latest [expr max([join [dict values [clock_group_means]] ,])]
  for {set round 0} {$round < 12} {incr round} {
    set means [clock_group_means]
    set added 0
    dict for {head mean} $means {
      if {$mean >= $latest - 10.0} {
        continue
      }
      set inst [$block findInst $head]
      set name clock_balance_${round}_$inserted
      set delay [odb::dbInst_create $block $master $name]
      set delay_net [odb::dbNet_create $block ${name}_out]
      $delay_net setSigType CLOCK
      [$delay findITerm Y] connect $delay_net
      $delay setLocation {*}[$inst getLocation]
      $delay setPlacementStatus PLACED
      if {[$inst findITerm CLK] ne "NULL"} {
        # a gate: the buffer goes in front of its clock pin
        set pin [$inst findITerm CLK]
        set input [$pin getNet]
        $pin disconnect
        [$delay findITerm A] connect $input
        $pin connect $delay_net
      } else {
        # a leaf buffer: the buffer goes behind it and takes over its free
        # flops, so that gates on the same leaf keep their timing
        set leaf [[$inst findITerm Y] getNet]
        [$delay findITerm A] connect $leaf
        foreach iterm [$leaf getITerms] {
          set load [$iterm getInst]
          set load_master [[$load getMaster] getName]
          if {[$iterm isInputSignal] && $load ne $delay
              && ([string match SDFH* $load_master] || [string match DFF* $load_master])} {
            $iterm disconnect
            $iterm connect $delay_net
          }
        }
      }
      incr added
      incr inserted
    }
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
  }
  set means [clock_group_means]
  set values [dict values $means]
  puts "clock balance: $inserted buffers in $round rounds, [dict size $means] groups, means [format %.0f [expr min([join $values ,])]] to [format %.0f [expr max([join $values ,])]] ps"
}
