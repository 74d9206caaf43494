# Clock arrival at the edge that clocks a register

# The edge that clocks a register, or "" for a clock gate or divider, whose
# output is a clock again and which is no sink of the tree.
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
      continue
    }
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

# {clock {early late}} in ps for one edge at a clock pin, each counted from
# the clock's own edge at the source
proc arrivals {vertex edge} {
  set found [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]]
      if {$side eq "min"} {
        if {![dict exists $found $clock early] || $time < [dict get $found $clock early]} {
          dict set found $clock early $time
        }
      } elseif {![dict exists $found $clock late] || $time > [dict get $found $clock late]} {
        dict set found $clock late $time
      }
    }
    $paths finish
  }
  return $found
}
