# Memory clock pins off the tree builder's macro tree
#
# The tree builder puts memories on a tree of their own, balanced apart from
# the registers, which clocked them hundreds of ps late. Their clock pins are
# taken off before the tree is built and joined afterwards to the nearest
# leaf of their own clock.

proc macro_clock_detach {} {
  set block [ord::get_db_block]
  set ::macro_clock_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin {clk wclk rclk} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  puts "macro clock: [llength $::macro_clock_pins] memory clock pins taken off the tree"
}

# Tree nets below a clock net, through buffers alone, the net itself too
proc macro_clock_tree_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match CLKBUF* $master]} {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc macro_clock_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Joins each memory clock pin to the leaf-level net of its own clock that
# passes nearest to the pin: a net that clocks flops or feeds a clock gate,
# measured to its nearest pin. On the first routed lane the memories hung on
# a free leaf 121 um away, and that wire alone took 155 ps with a 350 ps
# slew, so the memories were clocked after the flops that feed them. The
# clock groups are levelled afterwards (clock_balance.tcl), which moves flops
# later and never the memories.
proc macro_clock_attach {} {
  if {![info exists ::macro_clock_pins]} {
    return
  }
  set block [ord::get_db_block]
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set original [$block findNet $net_name]
    lassign [macro_clock_center $iterm] x y

    set best $original
    set best_distance -1
    foreach net [macro_clock_tree_nets $original] {
      set driven 0
      set leaf 0
      set distance -1
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driven 1
        } else {
          set master [[[$other getInst] getMaster] getName]
          if {[string match SDFH* $master] || [string match DFF* $master] || [string match ICG* $master]} {
            set leaf 1
          }
        }
        lassign [macro_clock_center $other] pin_x pin_y
        set pin_distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / 1000.0}]
        if {$distance < 0 || $pin_distance < $distance} {
          set distance $pin_distance
        }
      }
      if {!$driven || !$leaf} {
        continue
      }
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    puts "macro clock: $inst_name/$pin on [$best getName], [format %.1f $best_distance] um from its nearest pin"
  }
}
