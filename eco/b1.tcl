# Revision B1 on the routed base top

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(B1_BASE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# The budgets count from a register picked near the mean clock arrival
# when the SDC is read, so the base's parasitics come first.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(B1_BASE)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(B1_SDC)
set_propagated_clock [all_clocks]

proc amplitude_slack {label} {
  foreach {ports side corner} {rx_amp_* max slow tx_amp_* max slow rx_amp_* min fast tx_amp_* min fast} {
    if {[string match rx* $ports]} {
      set paths [find_timing_paths -from [get_ports $ports] -path_delay $side -corner $corner]
    } else {
      set paths [find_timing_paths -to [get_ports $ports] -path_delay $side -corner $corner]
    }
    set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    puts [format "b1 %s: %s %s at %s, worst slack %.1f ps" $label $ports $side $corner $worst]
  }
}
amplitude_slack "base"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# start state
# Every instance's place and master and every net's pins, to find what the
# change touches.
proc snapshot {block} {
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
remove_fillers
lassign [snapshot $block] places_before pins_before
set held_cells_before {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_cells_before $inst
  }
}
set held_nets_before {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets_before $net
  }
}

# RX amplitude pins, north edge
# They go to the top of the east channel, between its M5 supply straps, on
# M5 as the base's south edge ports. Three tracks apart, all 26 fit in the
# widest gap between two strap pairs.
set die [$block getDieArea]
set north_edge [$die yMax]
set channel_west 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set channel_west [expr {max($channel_west, [[$inst getBBox] xMax])}]
  }
}
set channel_east [$die xMax]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box xMin] >= $channel_west && [$box yMax] >= $north_edge - $dbu} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set gap_start $channel_west
set gap_width 0
set edge $channel_west
foreach strap [lsort -integer -index 0 $straps] {
  lassign $strap strap_west strap_east
  if {$strap_west - $edge > $gap_width} {
    set gap_start $edge
    set gap_width [expr {$strap_west - $edge}]
  }
  set edge [expr {max($edge, $strap_east)}]
}
if {$channel_east - $edge > $gap_width} {
  set gap_start $edge
  set gap_width [expr {$channel_east - $edge}]
}

set rx_ports [concat rx_amp_valid rx_amp_sof [lmap bit [lsort -integer [lmap port [get_ports rx_amp_data*] {regsub {.*\[(\d+)\]} [get_full_name $port] {\1}}]] {set _ "rx_amp_data\[$bit\]"}]]
set pin_pitch [expr {3 * 48}]
set pin_span [expr {([llength $rx_ports] - 1) * $pin_pitch}]
if {$pin_span + 2 * 300 > $gap_width} {
  error "b1: the widest M5 gap in the east channel ([expr {$gap_width / double($dbu)}] um) does not hold [llength $rx_ports] pins"
}
# M5 tracks lie at 12 nm plus a multiple of 48 nm.
set first_x [expr {$gap_start + ($gap_width - $pin_span) / 2}]
set first_x [expr {(($first_x - 12) / 48) * 48 + 12}]
set east_third [expr {2 * [$die dx] / 3 + [$die xMin]}]
set position $first_x
foreach port $rx_ports {
  if {$position < $east_third} {
    error "b1: $port would sit west of the east third"
  }
  place_pin -pin_name $port -layer M5 -location [list [expr {$position / double($dbu)}] [expr {$north_edge / double($dbu)}]] \
    -pin_size {0.024 0.3} -force_to_die_boundary
  puts "b1: $port at x = [format %.3f [expr {$position / double($dbu)}]] um on the north edge"
  set position [expr {$position + $pin_pitch}]
}

# RX port buffers at the new pins
# Each port gets a buffer beside its pin, so that the long run down the east
# channel is driven on chip. The base's hold buffers stay where they are.
set buffer_master BUFx6f_ASAP7_75t_R
set port_buffers {}
foreach port $rx_ports {
  set index [llength $port_buffers]
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {$north_edge / double($dbu) - 2.0}]
  insert_buffer -buffer_cell $buffer_master -net [[$bterm getNet] getName] -location [list $x $y] \
    -buffer_name b1_rx_port_buffer -net_name b1_rx_port_net
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  $buffer rename b1_rx_port_buffer_$index
  [[$buffer findITerm Y] getNet] rename b1_rx_port_net_$index
  lappend port_buffers b1_rx_port_buffer_$index
}

# repair scope
# Repair may touch only the cells that it is given and the cells that it
# adds. Registers, the clock network, the partitions and every other cell
# are held, so that the rest of the base, its slack included, stays as it
# was.
proc hold_all_but {names} {
  set block [ord::get_db_block]
  set open [dict create]
  foreach name $names {
    dict set open $name 1
  }
  set free_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    set held [expr {![dict exists $open [$inst getName]] || $clock_cell || [$master isBlock] || [$master isSequential]}]
    $inst setDoNotTouch $held
    if {!$held} {
      incr free_cells
    }
  }
  set free_nets 0
  foreach net [$block getNets] {
    set free 0
    if {[$net getSigType] ne "CLOCK" && ![$net isSpecial]} {
      foreach iterm [$net getITerms] {
        if {![[$iterm getInst] isDoNotTouch]} {
          set free 1
        }
      }
    }
    $net setDoNotTouch [expr {!$free}]
    if {$free} {
      incr free_nets
    }
  }
  puts "b1: $free_cells cells and $free_nets nets open to repair"
}

# amplitude paths
set scope {}
foreach cell [concat [get_fanout -from [get_ports rx_amp_*] -only_cells -flat] \
    [get_fanin -to [get_ports tx_amp_*] -only_cells -flat]] {
  lappend scope [get_full_name $cell]
}
hold_all_but $scope

# Sizing only, on the base's extracted parasitics. The resizer has no
# estimate for a net that it makes and would time it as a bare pin load,
# and its repeaters cost more than they gained once routed. The long nets
# are routed again below instead.
repair_timing -setup -skip_buffer_removal -skip_gate_cloning -setup_margin 40 -repair_tns 100
repair_timing -hold -skip_buffer_removal -hold_margin 10

# Only the cells that are new or resized may move in legalization.
set statuses [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [lindex [dict get $places_before $name] 3] eq [[$inst getMaster] getName]} {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# release the repair scope
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $held_cells_before {
  $inst setDoNotTouch 1
}
foreach net $held_nets_before {
  $net setDoNotTouch 1
}

# changes
# Nets whose pins changed or whose cells moved lose their wires, and the
# RX port nets with them, since their pins moved.
lassign [snapshot $block] places_after pins_after
set report [open $::env(REPORTS_DIR)/b1_changes.txt w]
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set after [dict get $places_after $name]
  if {![dict exists $places_before $name]} {
    set kind added
  } else {
    set before [dict get $places_before $name]
    if {[lindex $before 3] ne [lindex $after 3]} {
      set kind resized
    } elseif {[lrange $before 0 2] ne [lrange $after 0 2]} {
      set kind moved
    } else {
      continue
    }
  }
  puts $report "$kind $name [lindex $after 3] [format %.3f [expr {[lindex $after 0] / double($dbu)}]] [format %.3f [expr {[lindex $after 1] / double($dbu)}]]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
dict for {name before} $places_before {
  if {![dict exists $places_after $name]} {
    puts $report "removed $name [lindex $before 3]"
  }
}
close $report
dict for {name members} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $members} {
    dict set touched $name 1
  }
}
foreach port $rx_ports {
  dict set touched [[[$block findBTerm $port] getNet] getName] 1
}

# long amplitude nets
# The base leaves some long amplitude nets partly on M2 (on the third-pass
# top, the TX reset's runs through the mid channel took 25 to 32 ps of wire
# each). Every amplitude net over 50 um is routed again, and the
# resistance-aware global route below puts the critical ones on M6 and M7.
set long_nets {}
foreach name $scope {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > 50 * $dbu} {
      dict set touched [$net getName] 1
      lappend long_nets [$net getName]
    }
  }
}
puts "b1: [llength $long_nets] amplitude nets over 50 um routed again"
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "b1: [dict size $touched] nets touched, $rewired wires taken up"

# route
# The RX runs go down the east channel on M3 unless it is closed to them,
# and M3 has about twice M5's resistance (a 150 um run on M3 cost up to
# 109 ps of wire and 333 ps of slew). M3 is closed to the global route
# here. Only the nets that B1 routes again see it, since every other net
# keeps its wires. A region over the channel alone left runs on M3 in the
# last column of routing cells at the east edge and in the 1.08 um strip
# that the lanes' obstruction leaves open.
set_global_routing_layer_adjustment M3 0.9

# The 26 runs side by side on M5 at the least spacing took up to 36 fF
# each, mostly from their neighbours, against 13 fF when spread out. They
# get three times the spacing.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {[$layer getWidth] / double($dbu)}]
  lappend spacings $name [expr {3 * [$layer getSpacing] / double($dbu)}]
}
create_ndr -name b1_rx_run -width $widths -spacing $spacings
foreach buffer $port_buffers {
  assign_ndr -ndr b1_rx_run -net [[[[$block findInst $buffer] findITerm Y] getNet] getName]
}

# A global route of the whole design gives the guides. Nets that keep
# their wires keep them in the detailed route. The unpacker's paths miss
# by more than the TX reset and keep their wires anyway, so the share of
# critical nets that the router may promote is raised to reach the reset.
global_route -resistance_aware -critical_nets_percentage 50
report_wire_length -net $long_nets -global_route -verbose
set drc_report $::env(REPORTS_DIR)/b1_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set drc [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
puts "b1: $markers detailed-route markers left"
if {$markers > 0} {
  error "b1: the detailed route left $markers markers ($drc_report)"
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# slack on the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_1_fill.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
amplitude_slack "routed"
