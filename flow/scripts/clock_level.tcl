# Clock groups levelled again on the routed wires
#
# The tree stage levels the clock groups on estimated wires (clock_balance.tcl
# and macro_clock.tcl), and the repair on the routed database can move a
# group after that: in the lane of the seventh pass, the clock slew repair
# split a leaf net whose long wire had set its delay, and the gate of
# u_rows/g_field[14] came 78 ps before its neighbours' on the short wire of
# the copy (runs/flat_timing, eighth pass reading). The specification holds
# each partition's registers within 20 ps of their own insertion, with the
# memory clock pins inside the same window (Clock budget). This step reads
# the extracted wires of the first round and, one round of edits at a time:
#   - a group (the flops behind one clock gate, or on one free leaf, as the
#     tree stage groups them) whose mean arrival at SS lies more than the
#     window before the mean of all flops gets a BUFx4f in front of its gate,
#     or a buffer behind its leaf buffer for its free flops alone (a BUFx4f,
#     or the leaf's own master, clock_level_leaf_master);
#   - a memory clock pin more than the window before that mean gets a BUFx4f
#     in front of it;
#   - a group or memory clock pin more than the window after that mean,
#     whose clock comes through a delay buffer of the levelling steps
#     (clock_balance_*, macro_clock_delay_*, clock_level_*) that drives it
#     alone, loses that buffer: its loads move to the buffer's input net.
# The window is CLOCK_LEVEL_WINDOW_PS (20 ps unless set). With dry_run set,
# it only counts and reports the edits that it would make.

source [file join [file dirname [info script]] clock_balance.tcl]

proc clock_level_window {} {
  if {[info exists ::env(CLOCK_LEVEL_WINDOW_PS)] && $::env(CLOCK_LEVEL_WINDOW_PS) ne ""} {
    return $::env(CLOCK_LEVEL_WINDOW_PS)
  }
  return 20.0
}

proc clock_level_arrival { pin_name } {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "clock level: no arrival on $pin_name"
  }
  return $arrival
}

# mean clock arrival at SS over every flop
proc clock_level_mean {} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFF* $master]} {
      continue
    }
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    set sum [expr {$sum + [clock_level_arrival [$inst getName]/CLK]}]
    incr count
  }
  if {$count == 0} {
    error "clock level: no flop"
  }
  return [expr {$sum / $count}]
}

# memory clock pins on a clock net, as {inst_name pin}
proc clock_level_memory_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin {clk wclk rclk} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pins [list [$inst getName] $pin]
      }
    }
  }
  return $pins
}

proc clock_level_is_delay { inst } {
  set name [$inst getName]
  expr {[string match clock_balance_* $name] || [string match macro_clock_delay_* $name]
        || [string match clock_level_* $name]}
}

proc clock_level_driver { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A BUFx4f in front of one input pin
proc clock_level_insert_before { iterm name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set delay [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  set input [$iterm getNet]
  $iterm disconnect
  [$delay findITerm A] connect $input
  [$delay findITerm Y] connect $net
  $iterm connect $net
  # beside the pin: a memory's origin can lie tens of um from its clock pin,
  # and the lane's first run with the buffer there hung 38 fF of wire on it
  # (84 ps to the pin, hold -70.0 ps at FF into the memory's write data)
  set box [$iterm getBBox]
  $delay setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $delay setPlacementStatus PLACED
}

# The buffer behind a leaf buffer: a BUFx4f, or with CLOCK_LEVEL_LEAF_MASTER
# set to "driver", the leaf buffer's own master, since the new buffer drives
# the whole wire of the leaf's flops. In the dematcher's second round of the
# eleventh pass a BUFx4f took over an 18-flop group 46 um tall from a
# BUFx16f and read 94.2 ps of clock slew at TT (runs/dm_dematcher/eco.rst).
# The lane's signed-off rounds used the BUFx4f.
proc clock_level_leaf_master { leaf } {
  set master [$leaf getMaster]
  if {[info exists ::env(CLOCK_LEVEL_LEAF_MASTER)] && $::env(CLOCK_LEVEL_LEAF_MASTER) eq "driver"
      && [string match BUF* [$master getName]]} {
    return $master
  }
  return [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
}

# A buffer behind a leaf buffer, for the leaf's flops alone
proc clock_level_insert_after { leaf name } {
  set block [ord::get_db_block]
  set master [clock_level_leaf_master $leaf]
  set delay [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  set leaf_net [[$leaf findITerm Y] getNet]
  [$delay findITerm A] connect $leaf_net
  [$delay findITerm Y] connect $net
  foreach iterm [$leaf_net getITerms] {
    set load [$iterm getInst]
    set load_master [[$load getMaster] getName]
    if {[$iterm isInputSignal] && $load ne $delay
        && ([string match SDFH* $load_master] || [string match DFF* $load_master])} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  $delay setLocation {*}[$leaf getLocation]
  $delay setPlacementStatus PLACED
}

# The delay buffer that drives this net and nothing else of the tree, if any
proc clock_level_removable { net } {
  set driver [clock_level_driver $net]
  if {$driver eq "" || ![clock_level_is_delay $driver]} {
    return ""
  }
  return $driver
}

# Takes a delay buffer out: its loads move to its input net
proc clock_level_bypass { delay } {
  set block [ord::get_db_block]
  set input [[$delay findITerm A] getNet]
  set output [[$delay findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
}

proc clock_level_routed { {dry_run 0} {rounds 6} } {
  set block [ord::get_db_block]
  set window [clock_level_window]
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set mean [clock_level_mean]
    set early [expr {$mean - $window}]
    set late [expr {$mean + $window}]
    set edits 0
    set group_means [clock_group_means]
    dict for {head group_mean} $group_means {
      set inst [$block findInst $head]
      set name clock_level_${round}_$total
      if {$group_mean < $early} {
        puts [format "clock level: group %s at %.1f ps, %.1f ps before the flops' mean %.1f ps: one buffer in front" \
          $head $group_mean [expr {$mean - $group_mean}] $mean]
        if {!$dry_run} {
          if {[$inst findITerm CLK] ne "NULL"} {
            clock_level_insert_before [$inst findITerm CLK] $name
          } else {
            clock_level_insert_after $inst $name
          }
        }
        incr edits
        incr total
      } elseif {$group_mean > $late} {
        if {[$inst findITerm CLK] ne "NULL"} {
          set delay [clock_level_removable [[$inst findITerm CLK] getNet]]
          if {$delay ne "" && [llength [lsearch -all -inline [lmap i [[[$inst findITerm CLK] getNet] getITerms] {$i isInputSignal}] 1]] != 1} {
            set delay ""
          }
        } elseif {[clock_level_is_delay $inst]} {
          set delay $inst
        } else {
          set delay ""
        }
        if {$delay eq ""} {
          puts [format "clock level: group %s at %.1f ps, %.1f ps after the flops' mean %.1f ps, has no delay buffer of its own to take out" \
            $head $group_mean [expr {$group_mean - $mean}] $mean]
          continue
        }
        puts [format "clock level: group %s at %.1f ps, %.1f ps after the flops' mean %.1f ps: %s taken out" \
          $head $group_mean [expr {$group_mean - $mean}] $mean [$delay getName]]
        if {!$dry_run} {
          clock_level_bypass $delay
        }
        incr edits
        incr total
      }
    }
    foreach entry [clock_level_memory_pins] {
      lassign $entry inst_name pin
      set iterm [[$block findInst $inst_name] findITerm $pin]
      set arrival [clock_level_arrival $inst_name/$pin]
      set name clock_level_${round}_$total
      if {$arrival < $early} {
        puts [format "clock level: memory pin %s/%s at %.1f ps, %.1f ps before the flops' mean %.1f ps: one buffer in front" \
          $inst_name $pin $arrival [expr {$mean - $arrival}] $mean]
        if {!$dry_run} {
          clock_level_insert_before $iterm $name
        }
        incr edits
        incr total
      } elseif {$arrival > $late} {
        set delay [clock_level_removable [$iterm getNet]]
        set sinks [expr {$delay eq "" ? 0 : [llength [lsearch -all -inline [lmap i [[$iterm getNet] getITerms] {$i isInputSignal}] 1]]}]
        if {$delay eq "" || $sinks != 1} {
          puts [format "clock level: memory pin %s/%s at %.1f ps, %.1f ps after the flops' mean %.1f ps, has no delay buffer of its own to take out" \
            $inst_name $pin $arrival [expr {$arrival - $mean}] $mean]
          continue
        }
        puts [format "clock level: memory pin %s/%s at %.1f ps, %.1f ps after the flops' mean %.1f ps: %s taken out" \
          $inst_name $pin $arrival [expr {$arrival - $mean}] $mean [$delay getName]]
        if {!$dry_run} {
          clock_level_bypass $delay
        }
        incr edits
        incr total
      }
    }
    puts "clock level round $round: $edits edits, flops' mean [format %.1f $mean] ps, window +-$window ps"
    if {$edits == 0 || $dry_run} {
      break
    }
  }
  return $total
}
