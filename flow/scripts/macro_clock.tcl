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

# Leaf nets below a clock net, through tree buffers alone: those that reach
# a flop
proc macro_clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_flop 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match CLKBUF* $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        set has_flop 1
      }
    }
    if {$has_flop} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The leaf whose nearest flop clock pin is closest to a memory clock pin.
# The tree builder balances gated and free branches, so the flops on that
# leaf are clocked about when the gated flops that feed the memory are, and
# the memory's pin joins the leaf's wiring where it is already near.
proc macro_clock_net {iterm original} {
  lassign [macro_clock_center $iterm] x y
  set best ""
  set best_distance -1
  foreach leaf [macro_clock_leaves $original] {
    foreach sink [$leaf getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set master [[[$sink getInst] getMaster] getName]
      if {![string match SDF* $master] && ![string match DFF* $master]} {
        continue
      }
      lassign [macro_clock_center $sink] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

proc macro_clock_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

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
    lassign [macro_clock_net $iterm $original] net distance
    if {$net eq ""} {
      # Without a flop leaf below its own clock, the memory goes back on
      # the root net that it was taken off.
      set net $original
      set distance -1
    }
    $iterm connect $net
    puts "macro clock: $inst_name/$pin on [$net getName], [format %.1f [expr {$distance / 1000.0}]] um from its nearest flop"
  }
}
