# Memory clock pins off the tree builder's macro tree
#
# The tree builder puts memories on a tree of their own, balanced apart from
# the registers, which clocked them hundreds of ps late. Their clock pins are
# taken off before the tree is built and joined afterwards to the tree net
# that clocks them a little ahead of the flops that feed them.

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

# The flops that feed a memory's inputs, through up to four gates
proc macro_clock_feeding_flops {inst} {
  set flops [dict create]
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      lappend pending [list [$iterm getNet] 0]
    }
  }
  set seen [dict create]
  for {set next 0} {$next < [llength $pending]} {incr next} {
    lassign [lindex $pending $next] net depth
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      if {[[$source getMaster] isBlock]} {
        continue
      }
      if {[$source findITerm CLK] ne "NULL"} {
        dict set flops [$source getName] $source
      } elseif {$depth < 4} {
        foreach input [$source getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pending [list [$input getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return [dict values $flops]
}

proc macro_clock_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Joins each memory clock pin to the tree net whose estimated arrival at the
# pin comes closest to 10 ps before the mean arrival of the flops that feed
# the memory, so that the memory's 50 ps input hold time costs few buffers.
# The estimate is the driver's arrival plus 0.002 ps/um2 of wire, squared
# over the distance from the driver. Only nets driven by the tree builder's
# BUFx24 are taken, since a weak driver on a long wire to a memory gave
# 217 ps. Needs timing with the tree.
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

    set arrivals {}
    foreach flop [macro_clock_feeding_flops $inst] {
      set arrival [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
      if {[string is double -strict $arrival]} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      error "macro clock: no clocked flop feeds $inst_name"
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - 10.0}]

    lassign [macro_clock_center $iterm] x y
    set best $original
    set best_cost -1
    set best_estimate 0
    foreach net [macro_clock_tree_nets $original] {
      # only nets that the tree builder drives with its own strong buffers
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![string match BUFx24* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set driver_arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
      lassign [macro_clock_center $driver] driver_x driver_y
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0}]
      set estimate [expr {$driver_arrival + 0.002 * $distance * $distance}]
      set cost [expr {abs($estimate - $target)}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_estimate $estimate
      }
    }
    $iterm connect $best
    puts "macro clock: $inst_name/$pin on [$best getName], estimated [format %.0f $best_estimate] ps against [format %.0f $target] ps"
  }
}
