# Full scan by odb: flop swap after the floorplan, chain stitching after
# global placement
#
# SCAN_CHAINS lists one chain per entry as CLOCK,SOURCE,SINK. CLOCK is the
# clock port that the chain's flops hang on, through clock gates or not.
# SOURCE is a scan input port or INSTANCE/PIN of a partition's scan output,
# and SINK is the scan output port, which the RTL ties low. SCAN_EXCLUDE
# holds name patterns of flops that stay out of every chain.
#
# The flow's scan_replace fails on ASAP7, so the swap is done here. SDFHx
# has only QN, so every chain inverts at each flop.

proc scan_flop_master {master_name} {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    return ""
  }
  return "SDFHx${drive}_ASAP7_75t_${flavour}"
}

proc scan_excluded {inst_name} {
  foreach pattern [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}] {
    if {$pattern ne "" && [string match $pattern $inst_name]} {
      return 1
    }
  }
  return 0
}

# The clock port behind a flop's clock pin, through clock gates and tree
# buffers
proc scan_clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      error "scan: clock net [$net getName] is driven by [$inst getName], which has no clock input"
    }
    set net [$next getNet]
  }
}

# Swap
# Each flop is rebuilt on its scan master under the same name, so that
# sign-off's equivalence check matches registers by name. SE goes to scan_en
# and SI stays open until stitching.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "scan: no scan_en net"
  }

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set scan_name [scan_flop_master [[$inst getMaster] getName]]
    if {$scan_name eq ""} {
      continue
    }
    set name [$inst getName]
    if {[scan_excluded $name]} {
      incr kept
      continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "scan: no master $scan_name"
    }

    set nets {}
    foreach pin {D CLK QN} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "scan: $name has no net on $pin"
      }
      dict set nets $pin [$iterm getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set module [$inst getModule]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$module ne "NULL" && $module ne ""} {
      $module addInst $scan_inst
    }
    if {$group ne "NULL" && $group ne ""} {
      $group addInst $scan_inst
    }
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH, $kept kept out of the chains"
  if {$swapped == 0} {
    error "scan: no flop to swap"
  }

  # A rebuilt flop drops out of every timing exception that named it, which
  # would leave exceptions without endpoints, so the constraints that the
  # floorplan read are read again from scratch.
  sta::clear_sta
  read_sdc $::env(RESULTS_DIR)/1_synth.sdc
}

# Stitch
# Flops are ordered by nearest neighbour from the chain's source, so that
# every shift net is short. The order is written to RESULTS_DIR/scan_chains.txt.
proc scan_pin_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_source_net {block source} {
  set bterm [$block findBTerm $source]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${source}_scan"]
      $bterm connect $net
    }
    return [list $net [scan_pin_center $bterm]]
  }

  # A partition's scan output gets a net of its own, away from the port
  # that it drove in the RTL.
  set slash [string last / $source]
  set inst [$block findInst [string range $source 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "scan: no source $source"
  }
  set iterm [$inst findITerm [string range $source [expr {$slash + 1}] end]]
  set net [odb::dbNet_create $block "[$inst getName]_scan_chain_out"]
  $iterm disconnect
  $iterm connect $net
  return [list $net [scan_pin_center $iterm]]
}

# The sink port's net loses its tie cell. A port buffer that the flow put in
# front of the port stays, and the chain ends on its input.
proc scan_sink_net {block sink} {
  set bterm [$block findBTerm $sink]
  if {$bterm eq "NULL"} {
    error "scan: no sink port $sink"
  }
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set master [[$driver getMaster] getName]
    if {[string match TIELO* $master]} {
      odb::dbInst_destroy $driver
      return $net
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan: sink $sink is still driven by [$driver getName]"
    }
  }
}

proc scan_stitch {} {
  set block [ord::get_db_block]

  # flops by clock port
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [scan_clock_root [[$inst findITerm CLK] getNet]]
    dict lappend domains $clock $inst
  }

  set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
  set index 0
  foreach chain [split $::env(SCAN_CHAINS)] {
    lassign [split $chain ,] clock source sink
    if {![dict exists $domains $clock]} {
      error "scan: chain $index has no flop on $clock"
    }
    set flops [dict get $domains $clock]
    dict unset domains $clock

    lassign [scan_source_net $block $source] net position
    set sink_net [scan_sink_net $block $sink]

    # nearest neighbour order
    set remaining {}
    foreach inst $flops {
      lappend remaining [list $inst {*}[$inst getLocation]]
    }
    lassign $position x y
    set order {}
    while {[llength $remaining] > 0} {
      set best 0
      set best_distance -1
      set i 0
      foreach entry $remaining {
        set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
        incr i
      }
      lassign [lindex $remaining $best] inst x y
      lappend order $inst
      set remaining [lreplace $remaining $best $best]
    }

    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    # The last flop drives the scan output through a buffer, because its QN
    # net also feeds the logic.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $sink_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED

    puts $report "chain $sink clock $clock source $source sink $sink length [llength $order]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
    puts "scan: chain $index on $clock, [llength $order] flops, $source to $sink"
    incr index
  }
  close $report

  if {[dict size $domains] > 0} {
    error "scan: flops on [dict keys $domains] are in no chain"
  }
}

# Restitch after the clock tree
# Neighbours on a chain that hang on different branches of the tree see up
# to 100 ps of skew, which cost thousands of hold buffers on the shift paths.
# So the chains are stitched again once the tree is built: flop by flop
# through one leaf net before the nearest flop of the next, with every
# buffer that the placement put on the old shift nets removed.
proc scan_restitch {} {
  set block [ord::get_db_block]

  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend domains [scan_clock_root [[$inst findITerm CLK] getNet]] $inst
    }
  }

  # free every shift input and the chain end buffers
  set index 0
  set buffers {}
  foreach chain [split $::env(SCAN_CHAINS)] {
    set buffer [$block findInst scan_out_buffer_$index]
    if {$buffer eq "NULL"} {
      error "scan: no scan_out_buffer_$index to restitch"
    }
    [$buffer findITerm A] disconnect
    lappend buffers $buffer
    incr index
  }
  dict for {clock flops} $domains {
    foreach inst $flops {
      [$inst findITerm SI] disconnect
    }
  }

  # buffers left without a load
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] || [lsearch -exact $buffers $inst] >= 0} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set input [[$inst findITerm A] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]] > 0
          || ($input ne "NULL" && [$input getSigType] eq "CLOCK")} {
        continue
      }
      set loads 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set changed 1
      }
    }
  }

  set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
  set index 0
  foreach chain [split $::env(SCAN_CHAINS)] {
    lassign [split $chain ,] clock source sink
    set flops [dict get $domains $clock]
    set bterm [$block findBTerm $source]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
      set box [$bterm getBBox]
    } else {
      set slash [string last / $source]
      set head [[$block findInst [string range $source 0 [expr {$slash - 1}]]] findITerm [string range $source [expr {$slash + 1}] end]]
      set net [$head getNet]
      set box [$head getBBox]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # flops by leaf net
    set groups [dict create]
    foreach inst $flops {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[$inst getLocation]]
    }

    set order {}
    set leaves 0
    while {[dict size $groups] > 0} {
      # nearest flop of any leaf, then all of its leaf
      set best_leaf ""
      set best_distance -1
      dict for {leaf entries} $groups {
        foreach entry $entries {
          set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best_leaf $leaf
            set best_distance $distance
          }
        }
      }
      set remaining [dict get $groups $best_leaf]
      dict unset groups $best_leaf
      incr leaves
      while {[llength $remaining] > 0} {
        set best 0
        set best_distance -1
        set i 0
        foreach entry $remaining {
          set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
          incr i
        }
        lassign [lindex $remaining $best] inst x y
        lappend order $inst
        set remaining [lreplace $remaining $best $best]
      }
    }

    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    set buffer [lindex $buffers $index]
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED

    puts $report "chain $sink clock $clock source $source sink $sink length [llength $order]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
    puts "scan: chain $index restitched on $clock, [llength $order] flops over $leaves leaf nets"
    incr index
  }
  close $report
  puts "scan: $removed buffers of the old shift nets removed"
}
