# Memory clock pins off the tree builder's macro tree
#
# The tree builder puts memories on a tree of their own, balanced apart from
# the registers, which clocked them hundreds of ps late. Their clock pins are
# taken off before the tree is built and joined afterwards to the nearest
# leaf net of their own clock, so that they are clocked with the registers
# around them.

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

# Leaf nets below a clock net: those that reach a flop, through tree buffers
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
      if {[string match BUF* $master] || [string match CLKBUF* $master] || [string match HB* $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        set has_flop 1
      }
    }
    if {$has_flop} {
      lappend leaves $net
    }
  }
  return $leaves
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
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    set best ""
    set best_distance -1
    foreach leaf [macro_clock_leaves [$block findNet $net_name]] {
      foreach driver [$leaf getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        lassign [[$driver getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "macro clock: no leaf net below $net_name for $inst_name/$pin"
    }
    $iterm connect $best
    puts "macro clock: $inst_name/$pin on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
  }
}
