# Rounds of the repair on the routed database, shared by the first round
# (partition_eco.tcl) and the second (partition_eco_post.tcl)

# every instance and the pins of every net, to find the wires that the
# repair leaves stale
set block [ord::get_db_block]
proc eco_snapshot { block } {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    set members {}
    foreach iterm [$net getITerms] {
      lappend members [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $members]
  }
  list $places $pins
}

# The dematcher's global-route script stands in for global_route and skips
# the incremental calls, which its own route stage does not need. Here every
# new or changed net needs its guides from them, or the router leaves it
# open, so the ECO calls the router under the script's own name.
set incremental_route global_route
if {[info commands ::partition_global_route] ne ""} {
  set incremental_route ::partition_global_route
}
# How a round routes what it changed (ECO_ROUTE_MODE):
#   incremental  the wires of the touched nets are taken up, and the global
#                router routes those nets again around the others (default)
#   local        only new and resized cells move in legalization, and each
#                touched net gets route guides of its own: with
#                clear_memories, which both rounds give, the global router's
#                corridor, clear of the memories (eco_global_guides), and
#                otherwise a box over its pins (eco_local_guides). That is
#                for a partition whose touched nets the incremental route
#                sent the long way round (the dematcher in the sixth pass):
#                the held cells keep the touched nets few, but the corridors
#                still send some of them the long way round
#                (runs/dm_dematcher/eco.rst, fourteenth pass).
#   reroute_all  every signal wire but the untouched clock nets' is taken up
#                and a plain global route routes the whole netlist again;
#                tried on the dematcher, whose new global route then read
#                setup -98.9 ps after a repair to +20 ps (eco.rst).
proc eco_route_mode {} {
  if {[info exists ::env(ECO_ROUTE_MODE)] && $::env(ECO_ROUTE_MODE) ne ""} {
    return $::env(ECO_ROUTE_MODE)
  }
  return incremental
}

# The parts of a box (x0 y0 x1 y1) outside another box, at most four
proc eco_box_minus { box cut } {
  lassign $box x0 y0 x1 y1
  lassign $cut c0 d0 c1 d1
  if {$c0 >= $x1 || $c1 <= $x0 || $d0 >= $y1 || $d1 <= $y0} {
    return [list $box]
  }
  set parts {}
  if {$d1 < $y1} {
    lappend parts [list $x0 $d1 $x1 $y1]
  }
  if {$d0 > $y0} {
    lappend parts [list $x0 $y0 $x1 $d0]
  }
  set low [expr {max($y0, $d0)}]
  set high [expr {min($y1, $d1)}]
  if {$c0 > $x0} {
    lappend parts [list $x0 $low $c0 $high]
  }
  if {$c1 < $x1} {
    lappend parts [list $c1 $low $x1 $high]
  }
  return $parts
}

# Route guides over the box of a net's pins, widened by margin gcells on
# each side, on every routing layer up to the top one, so that the detailed
# router connects the pins inside that box. With clear_memories, the
# guides on the layers that a memory blocks (its obstructions, M1 to M4)
# leave out every memory's outline apart from the gcells around the net's
# own pins on it: the first run of this mode guided two nets over copy A's
# and copy B's low memories, and the router drew M4 wires across their
# supply pins there, which the detailed router did not report and the
# sign-off's routing and LVS checks did. Those guides on all 500 nets of
# the dematcher's first round left its router at 100 markers for over 45
# minutes in pass 22, and the plain box on the same nets stalled in the
# twelfth pass (389 markers after 2 h 55 min), so no round calls this now:
# both rounds take the global router's corridors (eco_global_guides;
# runs/dm_dematcher/eco.rst).
# With tile, each guide is cut into tiles of that many gcells a side. The
# router's guide-tile passes take every guide that touches a marker as one
# worker, so a guide over a whole net's box made a worker of up to 105 by
# 23 um that ran on one thread for over 30 minutes in the second round;
# cut into tiles it stalled the same way, since the router merges the
# tiles that meet. The second round now gives the nets that must cross a
# memory the global router's guides instead (eco_round), and no caller
# cuts tiles.
proc eco_local_guides { net margin {clear_memories 1} {tile 0} } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set pitch_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set pitch_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set die [$block getDieArea]
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {[llength $boxes] < 2} {
    return 0
  }
  set x0 [[lindex $boxes 0] xMin]
  set y0 [[lindex $boxes 0] yMin]
  set x1 [[lindex $boxes 0] xMax]
  set y1 [[lindex $boxes 0] yMax]
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  # on the gcell grid, widened and clipped to the die
  set x0 [expr {max([$die xMin], (int($x0 / $pitch_x) - $margin) * $pitch_x)}]
  set y0 [expr {max([$die yMin], (int($y0 / $pitch_y) - $margin) * $pitch_y)}]
  set x1 [expr {min([$die xMax], (int(ceil(double($x1) / $pitch_x)) + $margin) * $pitch_x)}]
  set y1 [expr {min([$die yMax], (int(ceil(double($y1) / $pitch_y)) + $margin) * $pitch_y)}]
  $net clearGuides
  set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top} {
      lappend layers $layer
    }
  }
  # memory outlines, and the net's own pins on memories with a gcell round
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set macro_pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend macro_pins [list [expr {[$box xMin] - $pitch_x}] [expr {[$box yMin] - $pitch_y}] \
        [expr {[$box xMax] + $pitch_x}] [expr {[$box yMax] + $pitch_y}]]
    }
  }
  for {set index 0} {$index < [llength $layers]} {incr index} {
    set layer [lindex $layers $index]
    set above [lindex $layers [expr {min($index + 1, [llength $layers] - 1)}]]
    set parts [list [list $x0 $y0 $x1 $y1]]
    if {$clear_memories && [$layer getRoutingLevel] <= 4} {
      foreach macro $macros {
        set kept {}
        foreach part $parts {
          lappend kept {*}[eco_box_minus $part $macro]
        }
        set parts $kept
      }
      lappend parts {*}$macro_pins
    }
    foreach part $parts {
      lassign $part a0 b0 a1 b1
      if {$a1 <= $a0 || $b1 <= $b0} {
        continue
      }
      set step_x [expr {$tile > 0 ? $tile * $pitch_x : $a1 - $a0}]
      set step_y [expr {$tile > 0 ? $tile * $pitch_y : $b1 - $b0}]
      for {set u $a0} {$u < $a1} {incr u $step_x} {
        for {set v $b0} {$v < $b1} {incr v $step_y} {
          set rect [odb::Rect]
          $rect init $u $v [expr {min($u + $step_x, $a1)}] [expr {min($v + $step_y, $b1)}]
          odb::dbGuide_create $net $layer $above $rect 0
        }
      }
    }
  }
  return 1
}

# Guides from the global router's own route of a net, each widened by
# margin gcells on its layer and clipped to the die; with clear_memories,
# the parts on M1 to M4 over a memory are left out again apart from the
# gcells round the net's own pins on it. A box guide over a net's whole
# pins' box lets the guide-tile passes of the detailed router merge the
# boxes of the nets in its last markers into one worker: 105 by 31 um over
# copy A's corner in the eleventh pass, which stood in its setup on one
# thread (runs/dm_dematcher/eco.rst). The global router's corridors keep
# those workers to the width of a route.
proc eco_global_guides { net margin {clear_memories 1} } {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set pitch_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set pitch_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set die [$block getDieArea]
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [expr {max([$die xMin], [$box xMin] - $margin * $pitch_x)}] \
      [expr {max([$die yMin], [$box yMin] - $margin * $pitch_y)}] \
      [expr {min([$die xMax], [$box xMax] + $margin * $pitch_x)}] \
      [expr {min([$die yMax], [$box yMax] + $margin * $pitch_y)}]]
  }
  if {[llength $guides] == 0} {
    return 0
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set macro_pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend macro_pins [list [expr {[$box xMin] - $pitch_x}] [expr {[$box yMin] - $pitch_y}] \
        [expr {[$box xMax] + $pitch_x}] [expr {[$box yMax] + $pitch_y}]]
    }
  }
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1
    set parts [list [list $x0 $y0 $x1 $y1]]
    if {$clear_memories && [$layer getRoutingLevel] <= 4} {
      foreach macro $macros {
        set kept {}
        foreach part $parts {
          lappend kept {*}[eco_box_minus $part $macro]
        }
        set parts $kept
      }
      # the gcells round the net's own memory pins, where the guide meets them
      foreach pin $macro_pins {
        lassign $pin a0 b0 a1 b1
        if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
          lappend parts [list [expr {max($a0, $x0)}] [expr {max($b0, $y0)}] [expr {min($a1, $x1)}] [expr {min($b1, $y1)}]]
        }
      }
    }
    foreach part $parts {
      lassign $part a0 b0 a1 b1
      if {$a1 <= $a0 || $b1 <= $b0} {
        continue
      }
      set rect [odb::Rect]
      $rect init $a0 $b0 $a1 $b1
      odb::dbGuide_create $net $layer $via $rect 0
    }
  }
  return 1
}

# Every signal net's guides cut into pieces of at most tile gcells along
# their length. The detailed router's guide-tile passes, which it runs once
# fewer than about 100 markers are left, take as a worker each guide of a
# net in a marker that meets the marker, and merge those that meet; a net's
# guide in the database runs the whole length of a route on a layer, so one
# long route in a marker made a worker of up to 105 by 31 um over copy A's
# corner, which stood in its setup on one thread for 22 to 66 minutes in
# five runs (runs/dm_dematcher/eco.rst, tenth and eleventh passes). Cut, only
# the pieces at the marker join the worker. The router joins the pieces of
# a net on a layer again for its route, so the routes are those of the
# uncut guides.
proc eco_split_guides { tile } {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {$tile * ([lindex $xs 1] - [lindex $xs 0])}]
  set step_y [expr {$tile * ([lindex $ys 1] - [lindex $ys 0])}]
  set nets 0
  set pieces 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set guides {}
    set long 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$x1 - $x0 > $step_x || $y1 - $y0 > $step_y} {
        set long 1
      }
      lappend guides [list [$guide getLayer] [$guide getViaLayer] $x0 $y0 $x1 $y1 [$guide isCongested]]
    }
    if {!$long} {
      continue
    }
    $net clearGuides
    incr nets
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1 congested
      for {set u $x0} {$u < $x1} {incr u $step_x} {
        for {set v $y0} {$v < $y1} {incr v $step_y} {
          set rect [odb::Rect]
          $rect init $u $v [expr {min($u + $step_x, $x1)}] [expr {min($v + $step_y, $y1)}]
          odb::dbGuide_create $net $layer $via $rect $congested
          incr pieces
        }
      }
    }
  }
  puts "eco guides: $nets nets' guides cut into $pieces pieces of at most $tile gcells"
}

# Nets whose wires on M1 to M4 lie over a memory's outline anywhere but in
# the gcell round one of the net's own pins on that memory; with only, just
# the nets of that list of names. The router's own routes keep off the
# memories there, since their guides never cover a memory below M5; a net
# that a local round guided over a memory can cross its supply pins, which
# the detailed router does not report.
proc eco_memory_crossings {{only {}}} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set pitch_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set pitch_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    }
  }
  set crossings {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set judged [$block getNets]
  if {[llength $only] > 0} {
    set judged {}
    foreach name $only {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        lappend judged $net
      }
    }
  }
  foreach net $judged {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set own {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        lappend own [list [expr {[$box xMin] - $pitch_x}] [expr {[$box yMin] - $pitch_y}] \
          [expr {[$box xMax] + $pitch_x}] [expr {[$box yMax] + $pitch_y}]]
      }
    }
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set hit ""
    while {$hit eq "" && [$itr getNextPath $path]} {
      while {[$itr getNextShape $shape]} {
        set rect [$shape cget -shape]
        set layer [$rect getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 4} {
          continue
        }
        set x0 [$rect xMin]
        set y0 [$rect yMin]
        set x1 [$rect xMax]
        set y1 [$rect yMax]
        foreach macro $macros {
          lassign $macro m0 n0 m1 n1 name
          if {$x0 >= $m1 || $x1 <= $m0 || $y0 >= $n1 || $y1 <= $n0} {
            continue
          }
          # the part over the memory must lie round one of the net's pins
          set c0 [expr {max($x0, $m0)}]
          set d0 [expr {max($y0, $n0)}]
          set c1 [expr {min($x1, $m1)}]
          set d1 [expr {min($y1, $n1)}]
          set near 0
          foreach box $own {
            lassign $box a0 b0 a1 b1
            if {$c0 >= $a0 && $c1 <= $a1 && $d0 >= $b0 && $d1 <= $b1} {
              set near 1
            }
          }
          if {!$near} {
            set hit [format "%s over %s on %s at (%.3f %.3f) to (%.3f %.3f) um" [$net getName] $name \
              [$layer getName] [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
            break
          }
        }
        if {$hit ne ""} {
          break
        }
      }
    }
    if {$hit ne ""} {
      puts "memory crossing: $hit"
      lappend crossings [$net getName]
    }
  }
  return $crossings
}

# One round of the repair: the repair commands, then detailed placement,
# then the wires of every net whose pins changed or whose instances moved
# are taken up and drawn again by the global and detailed routers, as
# ECO_ROUTE_MODE says. In the local mode, the touched nets get box guides
# over their pins (eco_local_guides), or with clear_memories the global
# router's corridors, widened and clear of the memories (eco_global_guides);
# the nets named in reroute are routed again as if touched, and after the
# route no net that the round routed may lie over a memory
# (eco_memory_crossings).
proc eco_round {round repair {clear_memories 1} {reroute {}}} {
  global block incremental_route
  set mode [eco_route_mode]
  lassign [eco_snapshot $block] places_before pins_before
  if {$mode eq "incremental"} {
    $incremental_route -start_incremental
  }
  uplevel #0 $repair
  global_connect
  set locked {}
  if {$mode eq "local"} {
    # cells that the repair left where they were, with the same master,
    # hold their place
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $places_before $name] && [$inst getPlacementStatus] eq "PLACED"
          && [dict get $places_before $name] eq [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  lassign [eco_snapshot $block] places_after pins_after
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne [dict get $places_after $name]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  dict for {name members} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $members} {
      dict set touched $name 1
    }
  }
  set rerouted 0
  foreach name $reroute {
    if {![dict exists $touched $name]} {
      dict set touched $name 1
      incr rerouted
    }
  }
  set rewired 0
  set names [dict keys $touched]
  if {$mode eq "reroute_all"} {
    set names {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && ([$net getSigType] ne "CLOCK" || [dict exists $touched [$net getName]])} {
        lappend names [$net getName]
      }
    }
  }
  set guided 0
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
    lappend nets $net
  }
  set global_guided 0
  if {$mode eq "local" && $clear_memories} {
    # Guides clear of the memories come from the global router's own route
    # of each touched net, widened by two gcells (eco_global_guides): a
    # plain global route in a session that holds the routed wires routes
    # only the nets without wires and keeps every other net's guides
    # (eleventh pass's probe on the first round's database: five nets in
    # 5 s, crossing a memory on M6). Box guides over each net's pins made
    # the detailed router's guide-tile passes stall on one large worker in
    # the tenth and eleventh passes (runs/dm_dematcher/eco.rst).
    foreach net $nets {
      $net clearGuides
    }
    if {[info commands ::partition_global_route] ne ""} {
      ::partition_global_route -allow_congestion -verbose
    } else {
      global_route -allow_congestion -verbose
    }
    foreach net $nets {
      incr global_guided [eco_global_guides $net 2 $clear_memories]
    }
  } elseif {$mode eq "local"} {
    foreach net $nets {
      incr guided [eco_local_guides $net 4 $clear_memories]
    }
  }
  puts "eco round $round: [dict size $touched] nets touched ($rerouted of them only to be routed again), $rewired wires taken up, [llength $locked] cells held in place, $guided nets given local guides, $global_guided given the global router's guides"

  if {$mode eq "incremental"} {
    $incremental_route -end_incremental -allow_congestion
  } elseif {$mode eq "reroute_all"} {
    set route_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : "-allow_congestion -verbose"}]
    if {[info commands ::partition_global_route] ne ""} {
      ::partition_global_route {*}$route_args
    } else {
      global_route {*}$route_args
    }
  }
  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt
  if {$mode eq "local" && $clear_memories} {
    eco_split_guides 7
  }
  detailed_route -output_drc $drc_report -verbose 1
  set report [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  puts "eco round $round: $markers detailed-route markers left"
  # A failed round keeps its database beside the results, for the reading
  # of its markers or crossings, and writes no round database.
  set rejected $::env(RESULTS_DIR)/eco_round${round}_rejected.odb
  if {$markers > 0} {
    orfs_write_db $rejected
    error "eco: the detailed route left $markers markers ($drc_report, $rejected)"
  }
  # Only the nets that this round routed are judged: every other wire is
  # the router's own or an earlier round's, and the second round's search
  # before its repair judges every net. The router's database of the
  # thirteenth pass has one M4 wire over a register file,
  # u_table/net6741, which sign-off's routing and LVS checks pass; judged
  # here, it failed the first round after a clean route
  # (runs/dm_dematcher/eco.rst, fourteenth pass).
  if {$mode eq "local" && $clear_memories} {
    set routed {}
    foreach net $nets {
      lappend routed [$net getName]
    }
    set crossings [eco_memory_crossings $routed]
    puts "eco round $round: [llength $crossings] of the [llength $routed] routed nets over a memory"
    if {[llength $crossings] > 0} {
      orfs_write_db $rejected
      error "eco: [llength $crossings] nets lie over a memory after the route ($rejected)"
    }
  }
}

# parasitics of the routed wires, the same in both corners
proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc eco_slack {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

